set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# slow corner and wires of the kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# SYNTH_MACROS names the layout's SRAM macros (the 512x32 alone by default)
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist}
if {[info exists ::env(SYNTH_MACROS)] && $::env(SYNTH_MACROS) ne ""} {
    set macros $::env(SYNTH_MACROS)
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/${macro}.lef
}

# Scan flops come in with the floorplan, and delay cells with hold repair. The
# clock gates and the second flop size are barred as in the kit's own flow.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Sign-off compares the final netlist with the RTL register by register, so no
# register may be dropped for being constant or equal to another from reset, and
# none may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n trst_n}

read_rtl -top passaic_mfr $argv
read_sdc -read_dir /opt/signoff constraints/passaic_mfr.sdc

# An always-enabled gate would otherwise be folded into the clock net.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

synthesize -stages $out/stages
report_results
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/timing.rpt

# every path from an SRAM macro's read data, one line each, and the worst in full
set macro_cells [get_cells -hierarchical *u_macro]
report_checks -from $macro_cells -path_count 4000 -format end > $out/macro_paths.rpt
report_checks -from $macro_cells -path_count 1 > $out/macro_worst.rpt
write_netlist $out/synth.v
