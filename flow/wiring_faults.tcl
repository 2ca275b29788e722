# The router's wiring check on a routed database, one fault a line, so that a
# metal-only ECO can plan to route again the nets that carry one.
source [file dirname [info script]]/setup.tcl

set out [env_or_default WIRING_FAULTS $results/wiring_faults.txt]
with_output_to_variable faults { check_wiring -verbose }
set lines [lsearch -all -inline -regexp [split $faults "\n"] {^\S+ \S+ \S+ \(}]
set channel [open $out w]
foreach line $lines {
  puts $channel $line
}
close $channel
puts "wiring_faults: [llength $lines] faults in [env_or_default ODB_FILE {}], written to $out"
