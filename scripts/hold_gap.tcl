# hold slack at every register and macro input of one extraction, fast corner
# usage: DEF_FILE= SDC_FILE= SPEF_FILE= SLACK_FILE= openroad -exit scripts/hold_gap.tcl
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/ihp-sg13g2"}]
set sram_dir [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

set out [open $::env(SLACK_FILE) w]
set count 0
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || ![string is double -strict $slack] || $slack > 1e10} {
    continue
  }
  puts $out "[get_full_name $pin]\t$slack"
  incr count
}
close $out
if {$count == 0} {
  error "hold_gap: no endpoint with a hold slack"
}
puts "hold_gap: $count endpoints"
