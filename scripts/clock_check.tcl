set insertion_limit 3.0
set skew_limit 0.6
set clock_name clk

proc given_file {variable {default ""}} {
  set path $default
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set path $::env($variable)
  }
  if {$path eq "" || ![file isfile $path]} {
    puts "clock check cannot run: $variable ($path) is missing"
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
  # slow corner
  read_liberty [given_file SLOW_LIB $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  read_liberty [given_file SLOW_SRAM_LIB $sram_dir/lib/${sram}_slow_1p08V_125C.lib]

  # layout or netlist
  read_lef [given_file TECH_LEF $platform/lef/sg13g2_tech.lef]
  read_lef [given_file CELL_LEF $platform/lef/sg13g2_stdcell.lef]
  read_lef [given_file SRAM_LEF $sram_dir/lef/$sram.lef]
  if {[info exists ::env(DEF_FILE)]} {
    read_def [given_file DEF_FILE]
  } else {
    read_verilog [given_file NETLIST_FILE]
    link_design passaic_mfr
  }

  if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
  }
  read_sdc [given_file SDC_FILE constraints/passaic_mfr.sdc]
  read_spef [given_file SPEF_FILE]
  # Outputs of unused spare cells are on no net, and an output that a
  # metal-only change left without loads is alone on its net, so neither has
  # anything to annotate. Every other unannotated driver fails the check.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated 0
  set spare_outputs 0
  set unloaded {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s*$} $line -> pin]} {
      incr unannotated
      set net [get_nets -quiet -of_objects [get_pins $pin]]
      if {[string match spare_* $pin] && $net in {"" NULL}} {
        incr spare_outputs
      } elseif {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] == 1} {
        lappend unloaded $pin
      }
    }
  }
  puts "parasitics: $unannotated drivers unannotated, $spare_outputs of them unused spare outputs,\
    [llength $unloaded] outputs without loads[expr {[llength $unloaded] ? " ([join $unloaded {, }])" : ""}]"
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count] || $count != $unannotated
      || $unannotated != $spare_outputs + [llength $unloaded]
      || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    puts -nonewline $annotation
    error "the parasitics leave nets unannotated"
  }
  set_propagated_clock [all_clocks]

  # sinks of clk, macro clock pins included
  set clock [get_clocks $clock_name]
  if {[llength $clock] != 1} {
    error "the constraints define no clock $clock_name"
  }
  set fall_time [lindex [$clock waveform] 1]
  set latency {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    dict set latency [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  foreach pin [all_registers -clock $clock -fall_clock $clock -clock_pins] {
    dict set latency [get_full_name $pin] [expr {[get_property $pin arrival_max_fall] - $fall_time}]
  }
  set macro_pins 0
  set macros [get_cells -hierarchical -filter "ref_name == $sram"]
  foreach inst $macros {
    set found 0
    foreach pin [get_pins -of_objects $inst -filter "direction == input && is_clock"] {
      if {[lsearch -exact [lmap other [get_property $pin clocks] {get_name $other}] $clock_name] < 0} {
        continue
      }
      dict set latency [get_full_name $pin] [get_property $pin arrival_max_rise]
      incr found
    }
    if {$found == 0} {
      error "macro [get_full_name $inst] has no clock pin on $clock_name"
    }
    incr macro_pins $found
  }
  if {[dict size $latency] == 0} {
    error "no sink of $clock_name was found"
  }
} message]} {
  puts "clock check cannot run: $message"
  exit 2
}

# insertion delay and skew
# Every figure is the late arrival at the slow corner, with the constraints' derate,
# and the skew is taken between late arrivals as the sign-off figure is.
set latest ""
set earliest ""
dict for {pin value} $latency {
  if {![string is double -strict $value]} {
    puts "clock check cannot run: $pin has no clock arrival"
    exit 2
  }
  if {$latest eq "" || $value > [dict get $latency $latest]} {
    set latest $pin
  }
  if {$earliest eq "" || $value < [dict get $latency $earliest]} {
    set earliest $pin
  }
}
set insertion [dict get $latency $latest]
set skew [expr {$insertion - [dict get $latency $earliest]}]

puts [format "clock %s: %d sinks, %d of them clock pins of %d macros" $clock_name [dict size $latency] $macro_pins [llength $macros]]
puts [format "latest   %.3f ns at %s" $insertion $latest]
puts [format "earliest %.3f ns at %s" [dict get $latency $earliest] $earliest]
set passed 1
foreach {name value limit} [list insertion_delay_ns $insertion $insertion_limit skew_ns $skew $skew_limit] {
  set verdict ok
  if {$value >= $limit} {
    set verdict MISS
    set passed 0
  }
  puts [format "%-18s %.3f (under %.1f) %s" $name $value $limit $verdict]
}
if {!$passed} {
  puts "clock check FAILED"
  exit 1
}
puts "clock check passed"
exit 0
