# worst setup path of each path class at the slow corner, on sign-off's
# parasitics, for the run records
proc given_file {variable} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    puts "path classes cannot run: $variable is missing"
    exit 2
  }
  return $::env($variable)
}

set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram_dir /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram
if {[info exists ::env(PDK_ROOT)]} {
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
}
set sram RM_IHPSG13_1P_512x32_c2_bm_bist

if {[catch {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/$sram.lef
  read_def [given_file DEF_FILE]
  read_sdc [given_file SDC_FILE]
  read_spef [given_file SPEF_FILE]
  set_propagated_clock [all_clocks]

  # class name, then the arguments that select it
  set data_pins [get_pins -hierarchical */D]
  set classes [list \
    square [list -from [get_cells u_engine.u_magnitude.root_*] -to [get_pins u_engine.u_magnitude.square_*/D]] \
    lane_done [list -from [get_cells u_engine.gen_lane*.u_lane.done*]] \
    steering [list -from [get_pins u_engine.gen_bank*.u_bank.u_sram.u_macro/A_DOUT*]] \
    snapshot_read [list -from [get_pins u_snapshot_buffer.u_sram_*.u_macro/A_DOUT*]] \
    tready [list -from [get_ports m_axis_tready]] \
    mbist_out [list -from [get_cells u_mbist.*] -to $data_pins] \
    bist_pins [list -to [get_pins u_engine.gen_bank*.u_bank.u_sram.u_macro/A_BIST*]] \
    stream_in [list -from [get_ports s_axis_*]] \
    results_out [list -to [get_ports m_axis_t*]]]
  foreach {class selection} $classes {
    set report [file tempfile report_file .rpt]
    close $report
    report_checks -path_delay max -group_path_count 1 -format full {*}$selection > $report_file
    set report [open $report_file]
    set text [read $report]
    close $report
    file delete $report_file
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end] ||
        ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      puts [format "class %-12s no path" $class]
      continue
    }
    puts [format "class %-12s slack %7.3f ns  %s -> %s" $class $slack $start $end]
  }
} message]} {
  puts "path classes failed: $message"
  exit 1
}
