proc env_or_default {name value} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $value
}

proc write_table {path rows} {
  set out [open $path w]
  foreach row $rows {
    puts $out [join $row "\t"]
  }
  close $out
}

set kit [env_or_default PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set cell_dir $kit/sg13g2_stdcell
set sram_dir $kit/sg13g2_sram
set sram RM_IHPSG13_1P_512x32_c2_bm_bist
set design [env_or_default DESIGN_NAME passaic_mfr]
set out $::env(READBACK_OUT)
set step $::env(READBACK_STEP)
set_thread_count [env_or_default NUM_CORES 4]

read_lef $cell_dir/lef/sg13g2_tech.lef
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

proc link_netlist {} {
  global cell_dir sram_dir sram design
  read_lef $cell_dir/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/$sram.lef
  read_liberty $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_verilog $::env(READBACK_NETLIST)
  link_design $design
}

# abstract alone
if {$step eq "abstract"} {
  read_lef $::env(READBACK_LEF)
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "readback: the LEF has no macro $design"
  }

  set layers {}
  foreach layer [$tech getLayers] {
    lappend layers [list [$layer getName] [$layer getType]]
  }
  write_table $out/tech_layers.tsv $layers

  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes "[[$box getTechLayer] getName]:[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
      }
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [join $shapes " "]]
  }
  write_table $out/abstract_pins.tsv $pins

  set obstructions {}
  foreach box [$master getObstructions] {
    lappend obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  write_table $out/abstract_obstructions.tsv $obstructions
  write_table $out/abstract_master.tsv [list [list [$master getType] [$master getWidth] [$master getHeight] $units]]
  puts "readback: macro [$master getName] of class [$master getType], [llength $pins] pins, [llength $obstructions] obstruction shapes"
  exit
}

# final netlist, linked against the kit
if {$step eq "netlist"} {
  link_netlist
  set block [ord::get_db_block]

  set ports {}
  foreach bterm [$block getBTerms] {
    lappend ports [list [$bterm getName] [$bterm getIoType] [$bterm getSigType]]
  }
  write_table $out/netlist_ports.tsv $ports

  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
  }
  puts "readback: $design linked against the kit's cell LEF and slow Liberty, [llength [$block getInsts]] instances, $macros of them macros, [llength $ports] ports"

  # parasitics of every corner on the same netlist
  foreach {corner spef} [env_or_default READBACK_SPEFS ""] {
    read_spef $spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      error "readback: no annotation count for $spef"
    }
    # Outputs of unused spare cells are on no net, and an output that a
    # metal-only change left without loads is alone on its net, so neither
    # has anything to annotate.
    set spare_outputs 0
    set unloaded 0
    foreach line [split $annotation "\n"] {
      if {[regexp {^\s*(\S+/\S+)\s*$} $line -> pin]} {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {[string match spare_* $pin] && $net in {"" NULL}} {
          incr spare_outputs
        } elseif {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] == 1} {
          incr unloaded
        }
      }
    }
    puts "readback: SPEF $corner annotated, [expr {$unannotated - $spare_outputs - $unloaded}] drivers unannotated, $partial partially, $spare_outputs unused spare outputs on no net, $unloaded outputs without loads"
  }
  exit
}

# constraints of one mode on the final netlist
if {$step eq "sdc"} {
  link_netlist
  read_sdc $::env(READBACK_SDC)
  set clocks [lmap clock [all_clocks] {list [get_name $clock] [format %g [get_property $clock period]]}]
  write_table $out/sdc_$::env(READBACK_MODE)_clocks.tsv $clocks
  puts "readback: clocks [join [lmap clock $clocks {format "%s %s ns" {*}$clock}] {, }]"
  exit
}

# timing view of one corner, as a cell of a wrapper top
if {$step eq "liberty"} {
  set corner $::env(READBACK_CORNER)
  read_lef $::env(READBACK_LEF)
  read_liberty $::env(READBACK_LIBERTY)
  read_verilog $::env(READBACK_WRAPPER)
  link_design $::env(READBACK_TOP)
  set block [ord::get_db_block]

  # supplies by global connection, signals by the wrapper's nets
  foreach {net type} {VDD POWER VSS GROUND} {
    set supply [odb::dbNet_create $block $net]
    $supply setSpecial
    $supply setSigType $type
    add_global_connection -net $net -pin_pattern "^$net\$" -[string tolower $type]
  }
  global_connect
  set instance [$block findInst $::env(READBACK_INSTANCE)]
  set open_pins {}
  foreach iterm [$instance getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      lappend open_pins [[$iterm getMTerm] getName]
    }
  }
  puts "readback: wrapper [$block getName] takes the block from the LEF and the Liberty, [llength [$instance getITerms]] block pins, [llength $open_pins] unconnected[join [linsert $open_pins 0 {}] { }]"

  set lib_cell [get_lib_cells */$design]
  set pins [lmap pin [get_lib_pins -of_objects $lib_cell] {list [get_name $pin] [get_property $pin direction]}]
  write_table $out/liberty_${corner}_pins.tsv $pins

  set arcs {}
  foreach edge [concat {*}[get_timing_edges -of_objects [get_cells $::env(READBACK_INSTANCE)]]] {
    set from [get_name [$edge from_pin]]
    set to [get_name [$edge to_pin]]
    foreach arc [$edge timing_arcs] {
      lappend arcs [list $from $to [$arc role] [$arc from_edge_name] [$arc to_edge_name]]
    }
  }
  set arcs [lsort -unique $arcs]
  write_table $out/liberty_${corner}_arcs.tsv $arcs

  read_sdc $::env(READBACK_SDC)
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_name $source]
    }
  }
  set slacks {}
  foreach pin [get_pins $::env(READBACK_INSTANCE)/*] {
    if {[get_property $pin direction] eq "input" && [get_name $pin] ni $clock_ports} {
      lappend slacks [list [get_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  foreach port [all_outputs] {
    lappend slacks [list [get_name $port] [get_property $port slack_max] [get_property $port slack_min]]
  }
  write_table $out/liberty_${corner}_slack.tsv $slacks
  with_output_to_variable paths { report_checks -path_delay min_max -group_path_count 10 -digits 3 }
  set report [open $out/liberty_${corner}_checks.rpt w]
  puts $report $paths
  close $report
  with_output_to_variable worst { report_worst_slack -max -digits 3 ; report_worst_slack -min -digits 3 }
  if {![regexp {worst slack max (\S+)} $worst -> setup] || ![regexp {worst slack min (\S+)} $worst -> hold]} {
    error "readback: no worst slack in: $worst"
  }
  puts "readback: [llength $pins] pins, [llength $arcs] timing arcs, worst setup slack $setup ns, worst hold slack $hold ns"
  exit
}

error "readback: no step $step"
