source [file dirname [info script]]/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# netlist area, every clk flop counted as its scan twin
set twin_of {}
foreach {inst twin} [scan_swaps] {
  dict set twin_of [$inst getName] [$db findMaster $twin]
}
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twin_of [$inst getName]]} {
    set master [dict get $twin_of [$inst getName]]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
}

# outline
lassign $keepout_size keepout_width keepout_height
set keepout_area [expr {$keepout_width * $keepout_height}]
foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
lassign $die_area die_x0 die_y0 die_width die_height
lassign $core_area core_x core_y core_right core_top
set core_width [expr {$core_right - $core_x}]
set core_height [expr {$core_top - $core_y}]
set rows [expr {int(round($core_height / $row_height))}]
if {abs($rows * $row_height - $core_height) > 0.001 || abs(round($core_width / $site_width) * $site_width - $core_width) > 0.001} {
  error "floorplan: core $core_width x $core_height um is not a whole number of sites and rows"
}

initialize_floorplan -site CoreSite -die_area $die_area -core_area $core_area

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_area)}]
puts [format "floorplan: %d cells %.0f um2, %d macros %.0f um2" \
  $cell_count $cell_area $macro_count $macro_area]
puts [format "floorplan: die %.2f x %.2f um (aspect %.3f), core %.2f x %.2f um (%d rows), utilization %.2f %%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $rows [expr {100 * $utilization}]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# macro tiles
set sram_of {
  u_snapshot_buffer.u_sram_0.u_macro {north 0 upper}
  u_snapshot_buffer.u_sram_1.u_macro {north 0 lower}
  u_engine.gen_bank[0].u_bank.u_sram.u_macro {north 1 upper}
  u_engine.gen_bank[1].u_bank.u_sram.u_macro {north 1 lower}
  u_engine.gen_bank[2].u_bank.u_sram.u_macro {north 2 upper}
  u_engine.gen_bank[3].u_bank.u_sram.u_macro {north 2 lower}
  u_engine.gen_bank[4].u_bank.u_sram.u_macro {north 3 upper}
  u_engine.gen_bank[5].u_bank.u_sram.u_macro {north 3 lower}
  u_engine.gen_bank[6].u_bank.u_sram.u_macro {south 0 upper}
  u_engine.gen_bank[7].u_bank.u_sram.u_macro {south 0 lower}
  u_engine.gen_bank[8].u_bank.u_sram.u_macro {south 2 upper}
  u_engine.gen_bank[9].u_bank.u_sram.u_macro {south 2 lower}
  u_engine.gen_bank[10].u_bank.u_sram.u_macro {south 3 upper}
  u_engine.gen_bank[11].u_bank.u_sram.u_macro {south 3 lower}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [plain_name $inst]
    if {![dict exists $sram_of $name]} {
      error "floorplan: macro $name has no place in the tiles"
    }
    dict set macros $name $inst
  }
}
dict for {name place} $sram_of {
  if {![dict exists $macros $name]} {
    error "floorplan: macro $name not found"
  }
}

set some_macro [lindex [dict values $macros] 0]
set macro_width [um [[$some_macro getMaster] getWidth]]
set macro_height [um [[$some_macro getMaster] getHeight]]
set tile_height [expr {2 * $macro_height + $tile_channel}]
set tile_edge [expr {($core_width - 4 * $macro_width - 3 * $tile_gap) / 2}]
if {$tile_edge < $macro_halo} {
  error "floorplan: four tiles do not fit in a core $core_width um wide"
}

proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

dict for {name place} $sram_of {
  lassign $place row slot level
  set x [snap [expr {$core_x + $tile_edge + $slot * ($macro_width + $tile_gap)}] $core_x $site_width]
  if {$row eq "north"} {
    set tile_bottom [expr {$core_top - $macro_halo - $tile_height}]
  } else {
    set tile_bottom [expr {$core_y + $macro_halo}]
  }
  if {$level eq "upper"} {
    set y [expr {$tile_bottom + $macro_height + $tile_channel}]
    set orient R0
  } else {
    set y $tile_bottom
    set orient MX
  }
  set y [snap $y $core_y $row_height]
  set inst [dict get $macros $name]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-45s %s slot %d %-5s %s at (%.2f, %.2f)" $name $row $slot $level $orient $x $y]
}

# gaps between neighbouring tiles of a row, kept for the routes between the
# channels and the band where the settings give them a density limit. The
# legalizer keeps every cell out of such a blockage; global placement honours
# the limit.
if {[info exists gap_max_density]} {
  foreach row {north south} {
    set slots {}
    dict for {name place} $sram_of {
      lassign $place macro_row slot
      if {$macro_row eq $row} {
        set inst [dict get $macros $name]
        set box [$inst getBBox]
        dict set slots $slot [list [um [$box xMin]] [um [$box xMax]]]
        dict lappend bottoms $row [um [$box yMin]]
        dict lappend tops $row [um [$box yMax]]
      }
    }
    # from the row's inner edge to the core's edge, so that the rows beyond
    # the tiles' outer ends are kept too
    if {$row eq "north"} {
      set row_bottom [tcl::mathfunc::min {*}[dict get $bottoms $row]]
      set row_top $core_top
    } else {
      set row_bottom $core_y
      set row_top [tcl::mathfunc::max {*}[dict get $tops $row]]
    }
    foreach slot {0 1 2} {
      set next [expr {$slot + 1}]
      if {![dict exists $slots $slot] || ![dict exists $slots $next]} {
        continue
      }
      set gap [list [lindex [dict get $slots $slot] 1] $row_bottom [lindex [dict get $slots $next] 0] $row_top]
      create_blockage -region $gap -max_density $gap_max_density
      puts [format "floorplan: %s gap (%.2f, %.2f) to (%.2f, %.2f), cells at most %s%%" $row {*}$gap $gap_max_density]
    }
  }
}

# monitor keep-out
set keepout [keepout_box]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
# The kit's cells draw up to 0.24 um beyond their sides, so the rows beside
# the keep-out may stop short of it by the settings' keepout_row_margin.
set row_margin [expr {[info exists keepout_row_margin] ? $keepout_row_margin : 0.0}]
create_blockage -region $keepout
foreach layer $keepout_layers {
  create_obstruction -region $keepout -layer $layer
}
puts [format "floorplan: keep-out (%.2f, %.2f) to (%.2f, %.2f)" {*}$keepout]

# rows stop at the macro halos and at the keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [dbu $keepout_y1] || [$box yMin] >= [dbu $keepout_y2] ||
      [$box xMax] <= [dbu $keepout_x1] || [$box xMin] >= [dbu $keepout_x2]} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set pitch [$row getSpacing]
  set row_x [$box xMin]
  set row_y [$box yMin]
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {([dbu $keepout_x1] - [dbu $row_margin] - $row_x) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
  }
  set east_x [expr {$row_x + (([dbu $keepout_x2] + [dbu $row_margin] - $row_x + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {($row_end - $east_x) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $row_y $orient HORIZONTAL $east_sites $pitch
  }
}

# Row segments narrower than the settings' min_row_width, such as the slivers
# between a tile's halo and the core edge, hold no cluster of spares and
# hardly a cell, and are removed.
if {[info exists min_row_width]} {
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < [dbu $min_row_width]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts [format "floorplan: %d row segments narrower than %.1f um removed" $removed $min_row_width]
}

# lane cells
# A flat netlist names only the registers, so the gates of the lanes are found
# by walking back from the lane registers to the next register or port.
set lane_cells {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match {u_engine.gen_lane\[*} [plain_name $inst]]} {
    dict set lane_cells $inst 1
    lappend pending $inst
  }
}
while {[llength $pending] > 0} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SET_B}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set source_master [$source getMaster]
      if {[dict exists $lane_cells $source] || [$source_master isBlock] ||
          [$source_master findMTerm CLK] ne "NULL"} {
        continue
      }
      dict set lane_cells $source 1
      lappend pending $source
    }
  }
}
set lane_area 0.0
foreach inst [dict keys $lane_cells] {
  set master [$inst getMaster]
  if {[dict exists $twin_of [$inst getName]]} {
    set master [dict get $twin_of [$inst getName]]
  }
  set lane_area [expr {$lane_area + [master_area $master]}]
}

# lane region around the keep-out, cut off at the tile rows
set band_bottom [expr {$core_y + $macro_halo + $tile_height + $macro_halo}]
set band_top [expr {$core_top - $macro_halo - $tile_height - $macro_halo}]
set lane_span [expr {$lane_area / $lane_density + $keepout_area}]
set margin [expr {(sqrt(($keepout_width + $keepout_height) ** 2 + 4 * ($lane_span - $keepout_area)) - $keepout_width - $keepout_height) / 4}]
set lane_y1 [expr {max($band_bottom, $keepout_y1 - $margin)}]
set lane_y2 [expr {min($band_top, $keepout_y2 + $margin)}]
set lane_width [expr {$lane_span / ($lane_y2 - $lane_y1)}]
set lane_x1 [expr {($keepout_x1 + $keepout_x2 - $lane_width) / 2}]
if {$lane_x1 < $core_x || $lane_x1 + $lane_width > $core_x + $core_width} {
  error [format "floorplan: a lane region %.0f um wide does not fit the band" $lane_width]
}
set lane_box [list $lane_x1 $lane_y1 [expr {$lane_x1 + $lane_width}] $lane_y2]
set region [odb::dbRegion_create $block lanes]
odb::dbBox_create $region {*}[lmap value $lane_box {dbu $value}]
foreach inst [dict keys $lane_cells] {
  $region addInst $inst
}
puts [format "floorplan: lane region (%.2f, %.2f) to (%.2f, %.2f), %d cells %.0f um2" \
  {*}$lane_box [dict size $lane_cells] $lane_area]

# pins
# Every signal pin stands where the layout's pin file (settings) puts it:
# release 1.4's flow/pins.tcl, generated from release 1.0's layout by
# scripts/pin_placement.py, or a file derived from it for another outline.
# The side of each pin group (settings) stays as a check of the floorplan.
source [file dirname [info script]]/$pin_file
set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "POWER" && [$port getSigType] ne "GROUND" && [$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] pins have no place in flow/$pin_file: [lrange $unplaced 0 4]"
}

write_db $results/floorplan.odb
write_def $results/floorplan.def
