source /opt/signoff/sdc.tcl

# Sign-off names the mode. Without one the file gives the layout form, which times
# the functional clock with scan_en free, so that shift paths get hold repair and
# scan_en gets its buffer tree.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift mbist layout}} {
    error "no constraints for mode $mode"
}

# core clock
# The speed grade's period comes from the caller (sign-off's mode variables, the
# flow's make variables), so there is no default to fall back on.
if {![info exists ::env(CORE_PERIOD)]} {
    error "constraints: CORE_PERIOD, the functional period of clk in ns, is not set"
}
set functional_period $::env(CORE_PERIOD)
set core_period $functional_period
if {$mode eq "shift"} {
    set core_period 40.0
}
create_clock -name clk -period $core_period [get_ports clk]

# test clock
create_clock -name tck -period 50.0 [get_ports tck]

# margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
if {$mode in {func mbist}} {
    # functional and memory test modes run with the scan controls low
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "layout"} {
    # the layout flow holds test_mode low, because a free test_mode would time
    # its pin through the reset mux into every flop's reset at the core period
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
    # shift holds test_mode high so the core reset comes straight from rst_n, while scan_en toggles and stays timed
    set_case_analysis 1 [get_ports test_mode]
}
if {$mode eq "mbist"} {
    # every macro takes its address, data and enables from the BIST port during the memory test
    set_case_analysis 1 [get_pins */A_BIST_EN]
}

# pin environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ports without a budget of their own get 40% of their clock
set core_share [expr {0.4 * $core_period}]
set core [at_mean_arrival clk]

# stream input
set stream_delay 3.5
if {$mode eq "shift"} {
    set stream_delay $core_share
}
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max $stream_delay $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max $stream_delay [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# result output
set result_delay 4.3
if {$mode eq "shift"} {
    set result_delay $core_share
}
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max $result_delay $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# m_axis_tready has no pin register: it loads the output register and pops the FIFO in its own cycle
set_input_delay {*}$core -max $result_delay [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]

# scan and test controls
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max $core_share $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
# scan_en changes only in shift, where it has 60% of the 40 ns shift period.
# The layout form times it at the functional period with no input budget, as
# close as a period of 8 ns comes: with 40% of that period outside, its
# 18-buffer chain to the clock gates' copies at the far banks missed by
# 4.5 ns after the clock tree, and the timing repair spent itself there
# (layout c18).
if {$mode eq "layout"} {
    set_input_delay {*}$core -max 0.0 [get_ports scan_en]
}
set_output_delay {*}$core -max $core_share [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# test access port
set tap [at_mean_arrival tck]
set tap_share [expr {0.4 * 50.0}]
set_input_delay {*}$tap -max $tap_share [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max $tap_share [get_ports tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tdo]

# asynchronous bound, one functional core period in every mode
set crossing_bound $functional_period

# rst_n asserts at once and is released through the reset synchronizers, the
# core's in clk (straight to the registers in shift mode) and the TAP's in tck,
# so only its wire is bounded and removal is not checked
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n resets the TAP directly. TMS is held at 1 across its release, so every
# TAP register keeps its reset value at the first tck edge after it and recovery
# and removal to tck need not hold. Only its wire is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# clk and tck are asynchronous. Every crossing enters a two-flop synchronizer or
# is data held stable behind one, so only the wire is bounded, to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
