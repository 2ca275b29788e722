# The core reset at the MBIST controller and the 14 collars: when its
# assertion reaches their reset pins, and the recovery and removal slack of
# its release, at one corner a session (RESET_CORNER slow or fast).
# Inputs: DEF_FILE, SPEF_FILE, CORE_PERIOD; SDC_FILE (default the project's).
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C}
}

proc given_file {variable {default ""}} {
  set path $default
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set path $::env($variable)
  }
  if {$path eq "" || ![file isfile $path]} {
    puts "reset arrival cannot run: $variable ($path) is missing"
    exit 2
  }
  return $path
}

set platform /opt/orfs/flow/platforms/ihp-sg13g2
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
set pdk_root /opt/pdk
if {[info exists ::env(PDK_ROOT)]} {
  set pdk_root $::env(PDK_ROOT)
}
set sram_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_512x32_c2_bm_bist

if {[catch {
  set corner [expr {[info exists ::env(RESET_CORNER)] ? $::env(RESET_CORNER) : "slow"}]
  if {![dict exists $corners $corner]} {
    error "no corner $corner"
  }
  if {![info exists ::env(CORE_PERIOD)]} {
    error "CORE_PERIOD is not set"
  }
  lassign [dict get $corners $corner] cell_library sram_library
  read_liberty $platform/lib/$cell_library.lib
  read_liberty $sram_dir/lib/$sram_library.lib
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/$sram.lef
  read_def [given_file DEF_FILE]
  read_spef [given_file SPEF_FILE]
  set ::env(SIGNOFF_MODE) func
  read_sdc [given_file SDC_FILE constraints/passaic_mfr.sdc]
  set_propagated_clock [all_clocks]
  # the assertion passes through the reset synchronizer's clear
  with_output_to_variable graph { report_tns }

  # setup of the controller's state register at this corner
  set setup ""
  foreach pin [get_pins u_mbist.state*/D] {
    set report [file tempfile report_file]
    close $report
    report_checks -to $pin -path_delay max -format full > $report_file
    set report [open $report_file]
    set text [read $report]
    close $report
    file delete $report_file
    if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $text -> value]} {
      set setup [expr {$setup eq "" ? abs($value) : max($setup, abs($value))}]
    }
  }
  if {$setup eq ""} {
    error "no library setup time read at u_mbist.state*/D"
  }
  set ::sta_preset_clear_arcs_enabled 1

  # reset pins reached from rst_n: the controller's registers and the collars' fail flags
  set groups {controller {u_mbist.*} collars {*.bist_fail$*}}
  set all_arrivals {}
  foreach {group pattern} $groups {
    set arrivals {}
    foreach pin [get_pins -quiet $pattern/RESET_B] {
      set late [get_property $pin arrival_max_fall]
      set early [get_property $pin arrival_min_fall]
      # a pin that rst_n does not reach, such as a reset pin tied high, has no arrival
      if {![string is double -strict $late] || ![string is double -strict $early] || $early > 1e20 || $late < -1e20} {
        continue
      }
      lappend arrivals [list $early $late [get_full_name $pin]]
    }
    if {![llength $arrivals]} {
      error "no reset pin of the $group is reached from rst_n"
    }
    set earliest [lindex [lsort -real -index 0 $arrivals] 0]
    set latest [lindex [lsort -real -index 1 $arrivals] end]
    puts [format "reset_arrival: %s %s %d pins, earliest %.3f ns (%s), latest %.3f ns (%s)" $corner $group \
      [llength $arrivals] [lindex $earliest 0] [lindex $earliest 2] [lindex $latest 1] [lindex $latest 2]]
    lappend all_arrivals {*}$arrivals
  }
  set earliest [lindex [lsort -real -index 0 $all_arrivals] 0]
  set latest [lindex [lsort -real -index 1 $all_arrivals] end]
  set spread [expr {[lindex $latest 1] - [lindex $earliest 0]}]

  set bound [expr {$::env(CORE_PERIOD) - $setup}]
  puts [format "reset_arrival: %s spread %.3f ns over %d pins; clk period %.3f less setup %.3f = %.3f ns; margin %.3f ns" \
    $corner $spread [llength $all_arrivals] $::env(CORE_PERIOD) $setup $bound [expr {$bound - $spread}]]

  # release: recovery and removal at the same pins
  foreach {kind delay} {recovery max removal min} {
    set worst ""
    foreach {group pattern} $groups {
      foreach path [find_timing_paths -to [get_pins -quiet $pattern/RESET_B] -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    if {$worst eq ""} {
      error "no $kind check at the reset pins"
    }
    puts [format "reset_arrival: %s %s worst slack %.3f ns at %s" $corner $kind {*}$worst]
  }
  if {$spread >= $bound} {
    puts "RESET ARRIVAL FAIL at $corner: spread $spread ns is not under $bound ns"
    exit 1
  }
  puts "RESET ARRIVAL PASS at $corner"
} message]} {
  puts "reset arrival cannot run: $message"
  exit 2
}
