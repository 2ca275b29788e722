proc env_or_default {name value} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $value
}

# the layout's settings: release 1.4's unless LAYOUT_SETTINGS names another
source [env_or_default LAYOUT_SETTINGS [file dirname [info script]]/settings.tcl]

set design [env_or_default DESIGN_NAME passaic_mfr]
set platform [env_or_default PLATFORM_DIR [env_or_default FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]
set sram_dir [env_or_default PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_512x32_c2_bm_bist
set results [env_or_default RESULTS_DIR build/flow]
set final $results/final
set views [env_or_default VIEWS_DIR $results/views]
file mkdir $views

set corner [env_or_default VIEW_CORNER slow]
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  error "views: no corner $corner, only [dict keys $corners]"
}
lassign [dict get $corners $corner] cell_library sram_library

# the test modes give only their constraints, resolved at the slow corner
set mode [env_or_default VIEW_MODE func]
if {$mode ne "func" && $corner ne "slow"} {
  error "views: mode $mode is written at the slow corner only"
}

# this corner alone
# A Liberty view written with two corners loaded takes some delays from the
# other one. Each corner therefore runs in a session of its own, without
# setup.tcl, which always loads the slow corner.
set_thread_count [env_or_default NUM_CORES 4]
read_liberty $platform/lib/$cell_library.lib
read_liberty $sram_dir/lib/$sram_library.lib
read_db $final/$design.odb
read_spef $final/${design}_$corner.spef

# constraints of the mode, without the driving cells
# The driving cell names a cell of the slow library, and the top's own
# drivers replace it, so a view that kept it would count it twice.
set ::env(SIGNOFF_MODE) $mode
set source [open [env_or_default SDC_FILE constraints/$design.sdc]]
set constraints [file tempfile constraints_file .sdc]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $constraints_file
file delete $constraints_file
set_propagated_clock [all_clocks]

# timing view and parasitics
set written {}
if {$mode eq "func"} {
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
  file copy -force $final/${design}_$corner.spef $views/${design}_$corner.spef
  lappend written ${design}_$corner.lib ${design}_$corner.spef
}

if {$corner eq "slow"} {
  write_sdc $views/${design}_$mode.sdc
  lappend written ${design}_$mode.sdc
}

if {$corner ne "slow" || $mode ne "func"} {
  puts "views: $corner $mode: [join $written { }]"
  exit
}

# abstract
# The monitor keep-out stays open on the OVERLAP layer and on the layers that
# the floorplan obstructs over it, so that the chip can place the monitor
# inside the outline. Above the signal layers only the supply straps are
# obstructed, so that the chip can route over the block between them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# partial blockages (density limits, such as the gaps between tiles that a
# layout keeps for routing) are no keep-out
set blockages {}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density <= 0 || $density >= 100} {
    lappend blockages $blockage
  }
}
if {[llength $blockages] != 1} {
  error "views: [llength $blockages] placement blockages, expected the monitor keep-out alone"
}
set hole [[lindex $blockages 0] getBBox]
set hole_box [list [$hole xMin] [$hole yMin] [$hole xMax] [$hole yMax]]
set open_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $hole_box} {
    lappend open_layers [[$box getTechLayer] getName]
  }
}
if {[llength $open_layers] == 0} {
  error "views: no layer is obstructed over the monitor keep-out"
}

set top_signal_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
set supply_pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc rect_line {box units} {
  return "     RECT [join [lmap value $box {format %.3f [expr {$value / double($units)}]}]] ;"
}

proc around_hole {outline hole} {
  lassign $outline x1 y1 x2 y2
  lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
  return [list \
    [list $x1 $y1 $x2 $hole_y1] \
    [list $x1 $hole_y2 $x2 $y2] \
    [list $x1 $hole_y1 $hole_x1 $hole_y2] \
    [list $hole_x2 $hole_y1 $x2 $hole_y2]]
}

set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions [list "  OBS"]
set overlap_layers 0
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "OVERLAP"} {
    incr overlap_layers
    lappend obstructions "    LAYER $name ;"
    foreach box [around_hole $outline $hole_box] {
      lappend obstructions [rect_line $box $units]
    }
  }
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lappend obstructions "    LAYER $name ;"
  if {[$layer getRoutingLevel] <= $top_signal_level} {
    if {$name in $open_layers} {
      set boxes [around_hole $outline $hole_box]
    } else {
      set boxes [list $outline]
    }
  } else {
    set boxes {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $name} {
            continue
          }
          set shape [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {$shape ni $supply_pin_boxes} {
            lappend boxes [lrange $shape 1 end]
          }
        }
      }
    }
    set boxes [lsort -integer -index 1 [lsort -integer -index 0 [lsort -unique $boxes]]]
  }
  foreach box $boxes {
    lappend obstructions [rect_line $box $units]
  }
}
lappend obstructions "  END"
if {$overlap_layers != 1} {
  error "views: the technology has $overlap_layers OVERLAP layers, not one"
}

set abstract_file [file tempfile abstract_path .lef]
close $abstract_file
write_abstract_lef -bloat_occupied_layers $abstract_path
set abstract [open $abstract_path]
set text [read $abstract]
close $abstract
file delete $abstract_path
if {[regexp -all -line {^  OBS$} $text] != 1} {
  error "views: the abstract has no single OBS section to replace"
}
regsub {\n  OBS\n.*?\n  END\n} $text "\n[join $obstructions \n]\n" text
set lef [open $views/$design.lef w]
puts -nonewline $lef $text
close $lef
puts [format "views: abstract open over the keep-out (%.3f, %.3f) to (%.3f, %.3f) on %s" \
  {*}[lmap value $hole_box {expr {$value / double($units)}}] [join $open_layers " "]]

file copy -force $final/$design.v $views/$design.v
lappend written $design.lef $design.v
puts "views: $corner $mode: [join $written { }]"
