set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set eco [env_or_default METAL_ECO_DIR $results/metal_eco]
set final $eco/final
file mkdir $final

# cells and wiring faults as they stand
with_output_to_variable faults_before { check_wiring -verbose }
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# edits
# Each line of the plan is "connect INSTANCE PIN NET" (a missing net is made)
# or "route NET" (wires of that net only). A dont_touch cell keeps its pins,
# so dont_touch is cleared on the spares that the plan uses, and on no other.
set changed {}
set length_before {}
set cleared {}
proc note_changed {net} {
  global changed length_before
  if {[dict exists $changed $net]} {
    return
  }
  dict set changed $net 1
  set wire [$net getWire]
  dict set length_before $net [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

set plan [open [env_or_default METAL_ECO_PLAN $eco/plan.tsv]]
while {[gets $plan line] >= 0} {
  set fields [split [string trim $line] "\t"]
  switch [lindex $fields 0] {
    connect {
      lassign $fields - inst_name pin net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "metal_eco: no instance $inst_name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "metal_eco: $inst_name has no pin $pin"
      }
      if {[$inst isDoNotTouch]} {
        if {![string match spare_* $inst_name]} {
          error "metal_eco: $inst_name is dont_touch and no spare"
        }
        $inst setDoNotTouch 0
        lappend cleared $inst_name
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        note_changed $old
        $iterm disconnect
      }
      note_changed $net
      $iterm connect $net
    }
    route {
      set net [$block findNet [lindex $fields 1]]
      if {$net eq "NULL"} {
        error "metal_eco: no net [lindex $fields 1]"
      }
      note_changed $net
    }
    "" {}
    default {
      error "metal_eco: unknown plan line: $line"
    }
  }
}
close $plan
puts "metal_eco: dont_touch cleared on [llength $cleared] spares: [join $cleared { }]"

# the changed nets must be the planned ones
set planned {}
set listed [open [env_or_default METAL_ECO_NETS $eco/changed_nets.txt]]
foreach name [split [read $listed] "\n"] {
  if {[string trim $name] ne ""} {
    lappend planned [string trim $name]
  }
}
close $listed
set found [lsort [lmap net [dict keys $changed] {$net getName}]]
set planned_nets [lsort [lmap name $planned {
  set net [$block findNet $name]
  expr {$net eq "NULL" ? "(missing $name)" : [$net getName]}
}]]
if {$found ne $planned_nets} {
  error "metal_eco: the edits change $found, the plan lists $planned_nets"
}
puts "metal_eco: [dict size $changed] changed nets, as planned"
foreach net [dict keys $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# held nets
# The router moves wires of other nets to make way, whatever their wire type or
# dont_touch. A special net is left as it is, with its wires as fixed shapes,
# so every other signal net is marked special for the route and released after.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed $net]} {
    $net setSpecial
    lappend held $net
  }
}
puts "metal_eco: [llength $held] nets held"

# route of the changed nets
# Antennas are cured by metal alone, because a diode would be a new cell.
set_thread_count [env_or_default ROUTE_THREADS 4]
global_route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $eco/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -bridge_antennas -verbose 1
foreach net $held {
  $net clearSpecial
}

# checks
set failures {}
set router_markers 0
if {[file exists $eco/route_drc.rpt]} {
  set report [open $eco/route_drc.rpt]
  set router_markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "metal_eco: $router_markers markers in the router's report"
if {$router_markers > 0} {
  lappend failures "$router_markers router DRC markers"
}
set moved {}
set now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $before $name]} {
    lappend moved "$name added"
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved "$name moved or resized"
  }
}
foreach name [dict keys $before] {
  if {![dict exists $now $name]} {
    lappend moved "$name removed"
  }
}
puts "metal_eco: [llength $moved] cells added, removed, moved or resized"
if {[llength $moved] > 0} {
  lappend failures "cells changed ([join [lrange $moved 0 4] {, }])"
}
drt::check_drc -output_file $final/drc.rpt
set markers 0
if {[file exists $final/drc.rpt]} {
  set report [open $final/drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
} else {
  lappend failures "no DRC report"
}
puts "metal_eco: $markers DRC markers on the whole layout"
if {$markers > 0} {
  lappend failures "$markers DRC markers"
}
set antennas [check_antennas -report_file $final/antenna.rpt]
puts "metal_eco: $antennas antenna violations"
if {![string is integer -strict $antennas] || $antennas > 0} {
  lappend failures "$antennas antenna violations"
}
# Only the faults that the edit brings count, because the start may carry
# some on held nets.
with_output_to_variable faults_after { check_wiring -verbose }
set old_faults [lsearch -all -inline -regexp [split $faults_before "\n"] {^\S+ \S+ \S+ \(}]
set new_faults {}
foreach fault [lsearch -all -inline -regexp [split $faults_after "\n"] {^\S+ \S+ \S+ \(}] {
  if {[lsearch -exact $old_faults $fault] < 0} {
    lappend new_faults $fault
  }
}
puts "metal_eco: [llength $new_faults] new wiring faults, [llength $old_faults] in the start"
if {[llength $new_faults] > 0} {
  lappend failures "[llength $new_faults] new wiring faults ([join [lrange $new_faults 0 2] {, }])"
}
# Every fault that remains is named with its net's kind. A held net keeps its
# wires, so it can only carry a fault of the start; with METAL_ECO_CLEAN_WIRING
# set, a fault on a changed net fails too, even one that the start had.
set all_faults [lsearch -all -inline -regexp [split $faults_after "\n"] {^\S+ \S+ \S+ \(}]
set on_changed {}
foreach fault $all_faults {
  set net [$block findNet [lindex $fault 1]]
  set kind [expr {$net ne "NULL" && [dict exists $changed $net] ? "changed" : "held"}]
  puts "metal_eco: wiring fault on a $kind net: $fault"
  if {$kind eq "changed"} {
    lappend on_changed $fault
  }
}
if {[env_or_default METAL_ECO_CLEAN_WIRING 0] && [llength $on_changed] > 0} {
  lappend failures "[llength $on_changed] wiring faults on changed nets ([join [lrange $on_changed 0 2] {, }])"
}

# changed nets and their wire
set table [open $eco/changed_nets.tsv w]
puts $table "net\tpins\tbefore_um\tafter_um\tadded_um"
set added_total 0.0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $changed]] {
  set wire [$net getWire]
  set after [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set added [expr {[um $after] - [um [dict get $length_before $net]]}]
  set added_total [expr {$added_total + $added}]
  puts $table [format "%s\t%d\t%.2f\t%.2f\t%+.2f" [$net getName] [llength [$net getITerms]] \
    [um [dict get $length_before $net]] [um $after] $added]
}
close $table
puts [format "metal_eco: %+.2f um of wire on the changed nets" $added_total]

# database, DEF, netlists and constraints, as the finish stage writes them
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $fill_cells $final/$design.v
write_verilog -include_pwr_gnd $final/${design}_power.v
write_sdc $final/$design.sdc

# parasitics per corner, scaled from the nominal extraction as in the finish stage
source [file dirname [info script]]/spef_corners.tcl
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/${design}_typ.spef
foreach {corner factor} $spef_corner_factors {
  scale_spef $final/${design}_typ.spef $final/${design}_$corner.spef $factor
}
file copy -force $final/${design}_typ.spef $eco/$design.spef
read_spef -name slow $final/${design}_slow.spef
read_spef -name fast $final/${design}_fast.spef
define_scene slow -mode default -spef slow \
  -liberty [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram}_slow_1p08V_125C.lib]
define_scene fast -mode default -spef fast \
  -liberty [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram}_fast_1p32V_m55C.lib]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

set summary [open $eco/checks.txt w]
puts $summary "misses: [expr {[llength $failures] ? [join $failures {, }] : {none}}]"
close $summary
if {[llength $failures] > 0} {
  error "metal_eco: [join $failures {, }]"
}
