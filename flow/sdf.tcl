proc env_or_default {name value} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $value
}

set design [env_or_default DESIGN_NAME passaic_mfr]
set platform [env_or_default PLATFORM_DIR [env_or_default FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]
set sram_dir [env_or_default PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram

set corner [env_or_default SDF_CORNER slow]
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  error "sdf: no corner $corner, only [dict keys $corners]"
}
lassign [dict get $corners $corner] cell_library sram_library
foreach name {ODB_FILE SPEF_FILE SDF_FILE} {
  if {[env_or_default $name ""] eq ""} {
    error "sdf: $name is not set"
  }
}

# this corner alone
# A session with two corners loaded writes some delays of the other one, as
# the views do, so each corner is written in a session of its own.
set_thread_count [env_or_default NUM_CORES 4]
read_liberty $platform/lib/$cell_library.lib
read_liberty $sram_dir/lib/$sram_library.lib
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# functional constraints, for the slews that the port drivers and loads set
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [env_or_default SDC_FILE constraints/$design.sdc]

# The timer leaves out the reset arcs of the flops and the arcs from constant
# pins, and the file would give them zero delay, so they are computed for it.
write_sdf -digits 4 -no_timestamp -compute_unused_arcs $::env(SDF_FILE)
puts "sdf: $corner corner, [file size $::env(SDF_FILE)] bytes in $::env(SDF_FILE)"
