proc env_or_default {name value} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $value
}

# the layout's settings: release 1.4's unless LAYOUT_SETTINGS names another
source [env_or_default LAYOUT_SETTINGS [file dirname [info script]]/settings.tcl]

set design [env_or_default DESIGN_NAME passaic_mfr]
set platform [env_or_default PLATFORM_DIR [env_or_default FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]
set sram_dir [env_or_default PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_512x32_c2_bm_bist
set results [env_or_default RESULTS_DIR build/flow]
file mkdir $results

set_thread_count [env_or_default NUM_CORES 4]

# slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib

if {[env_or_default ODB_FILE ""] ne ""} {
  read_db $::env(ODB_FILE)
  set_routing_layers -signal $signal_layers
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/$sram.lef
  read_verilog $::env(NETLIST)
  link_design $design
}

with_output_to_variable sdc_log { read_sdc $::env(SDC_FILE) }
puts $sdc_log
source $platform/setRC.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# flops of the clk domain and their scan twins
proc scan_swaps {} {
  set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
  set swaps {}
  foreach cell [all_registers -clock clk -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[dict exists $twins $master]} {
      lappend swaps $inst [dict get $twins $master]
    }
  }
  return $swaps
}

proc plain_name {inst} {
  return [string map {\\ "" / .} [$inst getName]]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the monitor keep-out {x1 y1 x2 y2} in microns: its size centred at the
# settings' shares of the die or of the core
proc keepout_box {} {
  global keepout_size keepout_centre keepout_frame die_area core_area
  lassign $keepout_size width height
  lassign $keepout_centre share_x share_y
  if {$keepout_frame eq "core"} {
    lassign $core_area x0 y0 x1 y1
  } elseif {$keepout_frame eq "die"} {
    lassign $die_area x0 y0 x1 y1
  } else {
    error "settings: keepout_frame is $keepout_frame, not die or core"
  }
  set left [expr {$x0 + $share_x * ($x1 - $x0) - $width / 2}]
  set bottom [expr {$y0 + $share_y * ($y1 - $y0) - $height / 2}]
  if {$keepout_frame eq "core"} {
    # on the 5 nm manufacturing grid, so that the rails cut at its edges stay on it
    set left [expr {round($left * 200) / 200.0}]
    set bottom [expr {round($bottom * 200) / 200.0}]
  }
  return [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
}
