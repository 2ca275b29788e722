source [file dirname [info script]]/setup.tcl

# global placement
global_placement -timing_driven -density $place_density

# scan chains by location
source [file dirname [info script]]/scan_stitch.tcl

# port buffers
# Every port that switches gets a buffer of its own, so its load and drive are
# the buffer's and not the logic's behind it.
buffer_ports

# repair and legalization
estimate_parasitics -placement
repair_design

# spare clusters
# They are placed once, with the rest, and then held FIRM, because dont_touch
# does not stop the legalizer of a later stage.
source [file dirname [info script]]/spares.tcl
detailed_placement
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
optimize_mirroring
estimate_parasitics -placement

puts "place: [llength [[ord::get_db_block] getInsts]] instances"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

# checks that stop the run
set failures {}
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
puts $setup_report
if {[regexp {unconstrained endpoint} $setup_report]} {
  lappend failures "unconstrained endpoints"
}
if {[regexp {not found} $sdc_log]} {
  lappend failures "the SDC names objects that do not exist"
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement ($message)"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net not connected everywhere ($message)"
  }
}

if {[llength $failures] > 0} {
  write_def $results/place_failed.def
  error "place: [join $failures {, }]"
}
write_db $results/place.odb
write_def $results/place.def
