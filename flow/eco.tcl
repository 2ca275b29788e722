set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set eco $results/eco
file mkdir $eco

# parasitics per corner
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
set signoff_parasitics [env_or_default SIGNOFF_PARASITICS build/signoff/$design/parasitics]
set spef_of [dict create \
  slow $signoff_parasitics/slow_1p08V_125C.spef \
  fast $signoff_parasitics/fast_1p32V_m40C.spef]
if {![file exists [dict get $spef_of slow]] || ![file exists [dict get $spef_of fast]]} {
  puts "eco: no sign-off parasitics in $signoff_parasitics, both corners take a nominal extraction"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco/nominal.spef
  set spef_of [dict create slow $eco/nominal.spef fast $eco/nominal.spef]
}
dict for {scene spef} $spef_of {
  read_spef -name $scene $spef
}
define_scene slow -mode default -spef slow \
  -liberty [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram}_slow_1p08V_125C.lib]
define_scene fast -mode default -spef fast \
  -liberty [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram}_fast_1p32V_m55C.lib]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

# cells as they stand
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# timing repair
# Repaired to zero, the magnitude square came out of a rebuild 0.1 ns short,
# so setup is repaired with a margin. The hold margin covers the difference
# between this extraction and sign-off's at the fast corner: on release 1.2's
# layout it was at most 0.055 ns at any endpoint within 0.25 ns of hold slack
# (scripts/hold_gap.tcl run on both), so 0.07 ns would do. With spares in the
# rows, 0.07 ns left sign-off's fast corner at +0.074 ns on shift paths from
# scan_in, below the +0.108 ns of the layout before them, so 0.11 ns is
# repaired. The 0.15 ns used before placed three times the buffers.
set setup_margin 0.3
set hold_margin $eco_hold_margin
global_route -start_incremental

# slew and capacitance with a margin
# A weak gate driving an SRAM address 190 um away met the macro's 0.595 ns
# limit here and missed it by 0.03 ns in sign-off's extraction. A buf_1
# driving the copies of four collar gates over about 1.6 mm of wire met the
# 300 fF limit on this nominal extraction and carried 325.6 fF at sign-off's
# slow corner, whose capacitance is 12% higher (layout c18).
set slew_margin 15
set cap_margin 15
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# a buffer halfway along each macro input net that stays near its limit
set macro_slew_limit [expr {0.5952 * (100 - $slew_margin) / 100.0}]
set macro_buffers 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "direction == input"] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $macro_slew_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      lassign [$driver getAvgXY] found driver_x driver_y
    }
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_full_name $pin]] -buffer_name macro_slew \
    -location [list [um [expr {($driver_x + $pin_x) / 2}]] [um [expr {($driver_y + $pin_y) / 2}]]]
  incr macro_buffers
  puts [format "eco: %s at %.3f ns, buffered" [get_full_name $pin] $slew]
}
puts "eco: $macro_buffers macro inputs buffered for slew"
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of touched nets
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched $net 1
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells more, [dict size $touched] nets to route again"
global_route -end_incremental

# detailed route
set_thread_count [env_or_default ROUTE_THREADS 4]
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -output_drc $eco/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
detailed_route {*}$route_options

# antennas on rerouted nets
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$route_options
}

# fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

write_db $eco/$design.odb
write_def $eco/$design.def

# timing on the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/$design.spef
read_spef $eco/$design.spef
report_worst_slack -max
report_worst_slack -min
report_tns
