# Clock arrival at every sink of clk at one corner of one extraction, for the
# hold margin of a layout (scripts/hold_margin.py compares the corners).
# usage: CORNER=slow|fast DEF_FILE= SPEF_FILE= SDC_FILE= ARRIVAL_FILE= CORE_PERIOD= \
#          openroad -exit -no_init -no_splash scripts/skew_corners.tcl
# Each line of ARRIVAL_FILE: sink pin, arrival of the rising clock edge in ns.
# With PAIRS_FILE, it also writes, for every register input within HOLD_WINDOW
# ns (default 0.25) of its hold requirement at this corner, the clock pins of
# the worst hold path's launching and capturing registers, its slack and the
# register input.
# It exits 2 when an input is missing or a sink has no arrival.
proc env_or {name value} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $value
}
set platform [env_or PLATFORM_DIR /opt/orfs/flow/platforms/ihp-sg13g2]
set sram_dir [env_or PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_512x32_c2_bm_bist
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C}
}
if {[catch {
  set corner [env_or CORNER ""]
  if {![dict exists $libraries $corner]} {
    error "CORNER is '$corner', not slow or fast"
  }
  foreach name {DEF_FILE SPEF_FILE SDC_FILE ARRIVAL_FILE} {
    if {[env_or $name ""] eq ""} {
      error "$name is not given"
    }
  }
  lassign [dict get $libraries $corner] cells macro
  read_liberty $platform/lib/$cells.lib
  read_liberty $sram_dir/lib/$macro.lib
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/$sram.lef
  read_def $::env(DEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $::env(SPEF_FILE)
  set_propagated_clock [all_clocks]
  set out [open $::env(ARRIVAL_FILE) w]
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e10} {
      close $out
      error "[get_full_name $pin] has no clock arrival"
    }
    puts $out "[get_full_name $pin]\t[format %.4f $arrival]"
    incr count
  }
  close $out
  if {$count == 0} {
    error "no sink of clk"
  }
  puts "skew_corners: $corner, $count sinks of clk written to $::env(ARRIVAL_FILE)"
  if {[env_or PAIRS_FILE ""] ne ""} {
    set window [env_or HOLD_WINDOW 0.25]
    set out [open $::env(PAIRS_FILE) w]
    set pairs 0
    foreach pin [all_registers -clock clk -data_pins] {
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || $slack > $window} {
        continue
      }
      set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
      set start [get_property $path startpoint]
      set launch [get_full_name $start]
      if {[string first / $launch] < 0} {
        continue
      }
      set launch_inst [get_cells -of_objects $start]
      set launch_clock [get_pins -of_objects $launch_inst -filter "is_clock"]
      set capture_clock [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
      if {[llength $launch_clock] != 1 || [llength $capture_clock] != 1} {
        continue
      }
      puts $out "[get_full_name $launch_clock]\t[get_full_name $capture_clock]\t[format %.4f $slack]\t[get_full_name $pin]"
      incr pairs
    }
    close $out
    puts "skew_corners: $pairs register pairs within $window ns of hold written to $::env(PAIRS_FILE)"
  }
} message]} {
  puts "skew_corners cannot run: $message"
  exit 2
}
