# floorplan
# compact derivative (release 1.6): the outline of the chip's slot, at most
# 2,700,000 um2 at aspect 1.4, derived in the specification's section on the
# derivative, as are the other figures below that differ from flow/settings.tcl
set die_area {0 0 1942.08 1387.26}
set core_area {20.16 22.68 1921.92 1364.58}
set core_utilization 0.610
set die_area_max 2700000
set utilization_tolerance 0.01
set aspect_tolerance_rows 1
set aspect_ratio 1.4
set keepout_size {140.0 110.0}
set keepout_centre {0.40 0.55}
# the keep-out's centre as shares of the die (release 1.4) or of the core
set keepout_frame core
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
# The kit's cells draw up to 0.24 um beyond their sides; the rows east of the
# keep-out started 0.175 um from it, and the cells' wells reached into it
# (hand-off read-back of layout c11), so the rows keep this far away.
set keepout_row_margin 0.24
set tile_gap 71.0
set tile_channel 100.0
set macro_halo 10.0
set lane_density 0.55
# The tiles' 51 um between halos carry the routes from the end tiles' channels,
# whose outer ends face the core edge, so the placer keeps them nearly free.
set gap_max_density 10
# The tiles' halos end 1.1 um inside the core at its west and east edges, and
# the rows there are slivers of two sites.
set min_row_width 20.0
set west_pins {s_axis_*}
set east_pins {m_axis_*}
set south_pins {clk rst_n tck trst_n tms tdi tdo scan_en test_mode scan_in* scan_out*}
# the pin places, in the flow folder
set pin_file pins_compact.tcl

# placement
set place_density 0.6

# clock tree
set clock_dont_use {sg13g2_buf_16 sg13g2_inv_16}

# routing
set signal_layers Metal1-Metal5
# The gaps between tiles are 51 um between halos against 70 in release 1.4, and
# carry about 200 vertical routes each beside the north row's lower macros: with
# Metal4 at 0.85 they need Metal2 at 0.5 or less (global route, run c3).
# share of Metal2 that global routing leaves for pin access
set metal2_adjustment 0.5

# spare cells
set spare_control_units {u_mbist u_tap u_engine.u_sequencer u_ingress u_engine.u_argmax u_result_fifo}

# scan
set scan_chains 8
set sync_first_stage stage1

# power grid
# TopMetal1 at 6 um carries 54 mA within 60% of the LEF limit, over twice one
# supply pin's share (21 mA) at 1.25 times an estimated 100 mW peak. Metal5 at
# 3 um carries 3.6 mA, and each macro has five straps a rail against 5.7 mA at
# 1.25 times its MBIST current. TopMetal1 pairs stand just outside both sides
# of the keep-out (flow/pdn.tcl).
set rail_width 0.44
set top1_width 6.0
set top1_spacing 4.0
set top2_width 4.0
set top2_spacing 4.0
set top2_pitch 75.6
set metal5_width 3.0
set metal5_spacing 3.0
set metal5_pitch 40.0

# hold margins of the repairs after the clock tree, on the global routes and
# in the closing ECO (the reasons stand in each stage's script)
set cts_hold_margin 0.1
set route_hold_margin 0.1
# The closing ECO's margin is measured on this layout (scripts/hold_margin.py,
# make hold-margin): the largest swing, over the hold-critical register pairs,
# of the launch-to-capture skew at the fast corner against the slow corner's
# skew scaled by the corners' ratio, and the largest loss of hold slack from
# the ECO's nominal extraction to the fast corner's parasitics: 0.045 + 0.018
# ns on layout c18, so 0.07 ns, which also covers c22's 0.032 + 0.020 ns
# (0.06 ns on c11).
set eco_hold_margin 0.07
