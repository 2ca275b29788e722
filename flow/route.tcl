set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]

# fast corner for hold
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
define_scene slow -mode default \
  -liberty [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram}_slow_1p08V_125C.lib]
define_scene fast -mode default \
  -liberty [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram}_fast_1p32V_m55C.lib]
set_propagated_clock [all_clocks]

# global route
# A crowded Metal2 slows the detailed router badly on this kit, so Metal2 and
# Metal3 keep most of their tracks for pin access (Metal2's share: settings).
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $results/congestion.rpt -verbose

# timing repair on the global routes
# Extracted wires at the slow corner carry 12% more capacitance than these
# estimates, so setup is repaired with a margin. Slew and load are not repaired
# again here: that repair buffered the reset tree and cost the recovery paths
# 0.8 ns.
set setup_margin 0.2
set hold_margin $route_hold_margin
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
set diode sg13g2_antennanp
repair_antennas $diode -iterations 5 -ratio_margin 30
check_antennas -report_file $results/antenna_global.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# detailed route
# The router's result depends on its thread count, which is therefore pinned.
set_thread_count [env_or_default ROUTE_THREADS 4]
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -output_drc $results/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
detailed_route {*}$route_options

# antennas left by detailed routing
if {[check_antennas] > 0} {
  repair_antennas $diode -ratio_margin 30
  detailed_route {*}$route_options
}

write_db $results/route.odb
write_def $results/route.def

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
