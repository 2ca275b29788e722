# The netlist of a database with a metal-only ECO plan's connections made and
# nothing routed: for proving a plan's logic on a layout stage that the
# equivalence checker handles (ODB_FILE, METAL_ECO_PLAN, NETLIST).
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set plan [open $::env(METAL_ECO_PLAN)]
set made 0
while {[gets $plan line] >= 0} {
  set fields [split [string trim $line] "\t"]
  switch [lindex $fields 0] {
    connect {
      lassign $fields - inst_name pin net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco_netlist: no instance $inst_name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco_netlist: $inst_name has no pin $pin"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      incr made
    }
    route - "" {}
    default {
      error "eco_netlist: unknown plan line: $line"
    }
  }
}
close $plan
write_verilog $::env(NETLIST)
puts "eco_netlist: $made connections made, netlist in $::env(NETLIST)"
