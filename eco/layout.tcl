set ::clock_tree_built 1
source [file dirname [info script]]/../flow/setup.tcl

set block [ord::get_db_block]
set database [ord::get_db]
set eco $results/eco
file mkdir $eco
source $::env(ECO_PLAN)
set max_fanout 8
set leaf_reach 60.0
set leaf_buffers {}

# names of the netlists carry bus brackets that the database escapes
proc inst_of {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name in the database"
}

proc net_of {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: no net $name in the database"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# the base layout must be release 1.1's
set ports_before [llength [$block getBTerms]]
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_key $net]
  }
}
set insts_before [llength [$block getInsts]]
puts "eco: base database with $insts_before instances and [dict size $nets_before] signal nets"

global_route -start_incremental

# old gates out
# The changed registers leave their old cones first, so that the sweep finds
# the gates that nothing else reads.
set free_boxes {}
foreach name $eco_changed {
  [[inst_of $name] findITerm D] disconnect
}
foreach name $eco_removed {
  set inst [inst_of $name]
  set box [$inst getBBox]
  lappend free_boxes [list [$box xMin] [$box yMin] [$box xMax]]
  odb::dbInst_destroy $inst
}

# nets of the new cells
set eco_nets {}
proc eco_net {name} {
  global eco_nets
  if {![dict exists $eco_nets $name]} {
    set block [ord::get_db_block]
    set net_name "eco_net[string trimright $name _]"
    if {[$block findNet $net_name] ne "NULL"} {
      error "eco: net $net_name exists"
    }
    dict set eco_nets $name [odb::dbNet_create $block $net_name]
  }
  return [dict get $eco_nets $name]
}

proc resolve {reference} {
  lassign $reference kind first second
  switch $kind {
    net {
      return [eco_net $first]
    }
    layout {
      return [net_of $first]
    }
    pin {
      return [[[inst_of $first] findITerm $second] getNet]
    }
    port {
      return [[[ord::get_db_block] findBTerm $first] getNet]
    }
  }
  error "eco: reference $reference"
}

# new cells and their connections
set twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set new_insts {}
foreach item [concat $eco_new_registers $eco_new_cells] {
  lassign $item name master pins
  if {[dict exists $twins $master]} {
    set master [dict get $twins $master]
  }
  if {![string match u_mbist.* $name]} {
    set name "eco$name"
  }
  set inst [odb::dbInst_create $block [$database findMaster $master] $name]
  lappend new_insts $inst
  foreach pair $pins {
    lassign $pair pin reference
    if {[lindex $reference 0] ne "sibling"} {
      [$inst findITerm $pin] connect [resolve $reference]
    }
  }
}
foreach item $eco_data_pins {
  lassign $item register reference
  [[inst_of $register] findITerm D] connect [resolve $reference]
}

# where each new cell should go
# The new logic belongs to the MBIST controller: each cell goes to the mean of
# the controller's registers that it feeds, through other new cells and the
# new flops, so that the long wires are the ones from the collars.
proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set mbist_points {}
foreach inst [$block getInsts] {
  if {[string match u_mbist.* [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend mbist_points [centre $inst]
  }
}
set mbist_centre [mean_point $mbist_points]

proc fed_registers {inst} {
  global new_names
  set found {}
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set other [$load getInst]
        set name [$other getName]
        if {[$load isOutputSignal] || [dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[dict exists $new_names $name]} {
          lappend queue $other
        } elseif {[[$other getMaster] findMTerm D] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
          lappend found [centre $other]
        }
      }
    }
  }
  return $found
}
set targets {}
foreach inst $new_insts {
  set points [fed_registers $inst]
  dict set targets [$inst getName] [expr {[llength $points] > 0 ? [mean_point $points] : $mbist_centre}]
}

# fanout
# A net of the layout that the new cells would take past the fanout limit
# hands groups of their pins to buffers of their own.
set buffer_count 0
set net_loads {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isOutputSignal] && ![$net isSpecial]} {
      dict lappend net_loads [$net getName] $iterm
    }
  }
}
dict for {net_name iterms} $net_loads {
  set net [$block findNet $net_name]
  set pending [lsort -integer -index 1 [lmap iterm $iterms {
    list $iterm [lindex [dict get $targets [[$iterm getInst] getName]] 0]
  }]]
  while {[load_count $net] > $max_fanout} {
    if {[llength $pending] == 0} {
      error "eco: $net_name has [load_count $net] loads and no new pin to move"
    }
    set group [lrange $pending 0 [expr {$max_fanout - 1}]]
    set pending [lrange $pending $max_fanout end]
    incr buffer_count
    set buffer [odb::dbInst_create $block [$database findMaster sg13g2_buf_2] "eco_buffer_$buffer_count"]
    set output [odb::dbNet_create $block "eco_net_buffer_$buffer_count"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set points {}
    foreach pair $group {
      set iterm [lindex $pair 0]
      $iterm disconnect
      $iterm connect $output
      lappend points [dict get $targets [[$iterm getInst] getName]]
    }
    dict set targets [$buffer getName] [mean_point $points]
    lappend new_insts $buffer
    puts "eco: [$buffer getName] takes [llength $group] loads of $net_name"
  }
}

# free room: fill and the sites of the removed gates
set rows {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set site [$row getSite]
  dict set rows [lindex $origin 1] [list [lindex $origin 0] [$site getWidth] [$site getHeight] [$row getOrient]]
}
set fill_of_row {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    set box [$inst getBBox]
    dict lappend fill_of_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set free {}
foreach box $free_boxes {
  lassign $box x0 y x1
  dict lappend free $y [list $x0 $x1]
}
dict for {y fills} $fill_of_row {
  foreach fill $fills {
    dict lappend free $y [lrange $fill 0 1]
  }
}
proc merged {intervals} {
  set result {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x0 x1
    if {[llength $result] > 0 && [lindex $result end 1] == $x0} {
      lset result end 1 $x1
    } else {
      lappend result [list $x0 $x1]
    }
  }
  return $result
}
dict for {y intervals} $free {
  dict set free $y [merged $intervals]
}

# placement in free sites, nearest first
set removed_fill {}
proc place_cell {inst} {
  global free fill_of_row rows targets removed_fill
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  lassign [dict get $targets [$inst getName]] tx ty
  set best {}
  set best_cost {}
  dict for {y intervals} $free {
    set row_cost [expr {abs($y + [$master getHeight] / 2 - $ty)}]
    if {$best ne "" && $row_cost >= $best_cost} {
      continue
    }
    lassign [dict get $rows $y] row_x site_width
    foreach interval $intervals {
      lassign $interval x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set x [expr {max($x0, min($x1 - $width, $tx - $width / 2))}]
      set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
      if {$x < $x0} {
        incr x $site_width
      }
      if {$x + $width > $x1} {
        continue
      }
      set cost [expr {$row_cost + abs($x + $width / 2 - $tx)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free sites for [$inst getName]"
  }
  lassign $best x y
  $inst setOrient [lindex [dict get $rows $y] 3]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  set intervals {}
  foreach interval [dict get $free $y] {
    lassign $interval x0 x1
    if {$x >= $x0 && $x + $width <= $x1} {
      if {$x > $x0} {
        lappend intervals [list $x0 $x]
      }
      if {$x + $width < $x1} {
        lappend intervals [list [expr {$x + $width}] $x1]
      }
    } else {
      lappend intervals $interval
    }
  }
  dict set free $y $intervals
  if {[dict exists $fill_of_row $y]} {
    set kept {}
    foreach fill [dict get $fill_of_row $y] {
      lassign $fill f0 f1 fill_name
      if {$f1 > $x && $f0 < $x + $width} {
        lappend removed_fill $fill_name
        odb::dbInst_destroy [$block findInst $fill_name]
      } else {
        lappend kept $fill
      }
    }
    dict set fill_of_row $y $kept
  }
}
foreach inst $new_insts {
  place_cell $inst
}

# clock, reset and scan enable of the new flops
# Each pin joins the net of a register of its own module that has room under
# the fanout limit, the one whose driver is nearest. For the clock that is a
# leaf of the built tree, so the tree's cells and wires stay.
set clock_leaves {}
foreach item $eco_new_registers {
  lassign $item name master pins
  set inst [inst_of $name]
  set near [centre $inst]
  set siblings {}
  foreach pair $pins {
    lassign $pair pin reference
    if {[lindex $reference 0] eq "sibling"} {
      dict set siblings $pin [lindex $reference 2]
    }
  }
  dict set siblings SCE [dict get $siblings CLK]
  dict for {pin names} $siblings {
    if {$pin eq "CLK"} {
      continue
    }
    set best NULL
    set best_cost {}
    foreach sibling $names {
      set net [[[inst_of $sibling] findITerm $pin] getNet]
      if {$net eq "NULL" || [load_count $net] >= $max_fanout} {
        continue
      }
      set driver [driver_of $net]
      set cost [expr {$driver eq "NULL" ? 0 : [distance [centre [$driver getInst]] $near]}]
      if {$best eq "NULL" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq "NULL"} {
      error "eco: no net of $pin with room for $name"
    }
    [$inst findITerm $pin] connect $best
    puts [format "eco: %s/%s on %s (%d loads, driver %.1f um away)" $name $pin [$best getName] \
      [load_count $best] [um $best_cost]]
  }

  # clock leaf
  # The nearest leaf of the tree with room takes the flop. Where none lies
  # within the reach of a leaf, the flop gets a leaf buffer of its own, a copy
  # of the nearest leaf's buffer on that buffer's input net.
  set best NULL
  set best_cost {}
  set nearest NULL
  set nearest_cost {}
  foreach sibling [dict get $siblings CLK] {
    set net [[[inst_of $sibling] findITerm CLK] getNet]
    set driver [driver_of $net]
    set cost [distance [centre [$driver getInst]] $near]
    if {$nearest eq "NULL" || $cost < $nearest_cost} {
      set nearest $net
      set nearest_cost $cost
    }
    if {[load_count $net] < $max_fanout && ($best eq "NULL" || $cost < $best_cost)} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq "NULL" || [um $best_cost] > $leaf_reach} {
    set leaf_buffer [[driver_of $nearest] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    if {[load_count $parent] >= $max_fanout} {
      error "eco: no room on [$parent getName] for a leaf buffer of $name"
    }
    incr buffer_count
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "eco_clock_leaf_$buffer_count"]
    set best [odb::dbNet_create $block "eco_clock_leaf_$buffer_count"]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $best
    lappend new_insts $buffer
    lappend leaf_buffers $buffer
    dict set targets [$buffer getName] $near
    place_cell $buffer
    puts "eco: [$buffer getName] ([[$leaf_buffer getMaster] getName]) on [$parent getName] beside [$leaf_buffer getName]"
  }
  [$inst findITerm CLK] connect $best
  puts [format "eco: %s/CLK on %s (%d loads)" $name [$best getName] [load_count $best]]
  lappend clock_leaves [list $name [$best getName] [load_count $best]]
}

if {[catch {check_placement -verbose} message]} {
  error "eco: illegal placement ($message)"
}

# scan chains
# Each new flop goes into its own chain, between the neighbouring pair of flops
# nearest to it. Chain 0 already holds one flop more than the others, so it
# takes none, and the chains stay within one flop of each other.
set chains {}
set chain_file [open $::env(BASE_CHAINS)]
while {[gets $chain_file line] >= 0} {
  lassign $line chain name
  dict lappend chains $chain $name
}
close $chain_file
set taken {0}
set insertions {}
foreach item $eco_new_registers {
  set name [lindex $item 0]
  set inst [inst_of $name]
  set near [centre $inst]
  set best {}
  set best_cost {}
  dict for {chain names} $chains {
    if {$chain in $taken} {
      continue
    }
    for {set index 0} {$index < [llength $names] - 1} {incr index} {
      set cost [expr {[distance [centre [inst_of [lindex $names $index]]] $near]
                      + [distance [centre [inst_of [lindex $names $index+1]]] $near]}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $chain $index]
        set best_cost $cost
      }
    }
  }
  lassign $best chain index
  lappend taken $chain
  set names [dict get $chains $chain]
  set after [inst_of [lindex $names $index+1]]
  set scan_net [[$after findITerm SCD] getNet]
  [$after findITerm SCD] disconnect
  [$inst findITerm SCD] connect $scan_net
  [$after findITerm SCD] connect [[$inst findITerm Q] getNet]
  dict set chains $chain [linsert $names $index+1 $name]
  lappend insertions [list $name $chain [expr {$index + 1}] [lindex $names $index] [lindex $names $index+1]]
  puts [format "eco: %s into chain %d after %s, %.1f um of scan wire" $name $chain [lindex $names $index] [um $best_cost]]
}
set chain_file [open $results/scan_chains.txt w]
dict for {chain names} [lsort -integer -stride 2 -index 0 $chains] {
  foreach name $names {
    puts $chain_file "$chain $name"
  }
}
close $chain_file

# wires of touched nets
# A net is touched when its pins differ from the base layout's; its wires are
# removed and routed again, and every other wire stays.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set key [net_key $net]
  if {[llength $key] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    lappend touched $name
    continue
  }
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $key} {
    continue
  }
  lappend touched $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name [dict keys $nets_before] {
  if {[$block findNet $name] eq "NULL" && $name ni $touched} {
    lappend touched $name
  }
}
global_route -end_incremental

# detailed route
set_thread_count [env_or_default ROUTE_THREADS 4]
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -output_drc $eco/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
detailed_route {*}$route_options
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$route_options
}

# fill
set fill_before {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    dict set fill_before [$inst getName] 1
  }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set added_fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst] && ![dict exists $fill_before [$inst getName]]} {
    lappend added_fill [$inst getName]
  }
}

# what changed
set report [open $eco/changes.txt w]
foreach inst $new_insts {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $added_fill {
  puts $report "added_fill $name"
}
foreach name $eco_removed {
  puts $report "removed $name"
}
foreach name $removed_fill {
  puts $report "removed_fill $name"
}
foreach item $clock_leaves {
  puts $report "clock_sink [join $item { }]"
}
foreach item $insertions {
  puts $report "scan [join $item { }]"
}
foreach name [lsort $touched] {
  puts $report "touched $name"
}
close $report
puts [format "eco: %d cells added, %d fill added, %d cells removed, %d fill removed, %d nets touched, %d ports (base %d)" \
  [llength $new_insts] [llength $added_fill] [llength $eco_removed] [llength $removed_fill] \
  [llength $touched] [llength [$block getBTerms]] $ports_before]

write_db $eco/$design.odb
write_def $eco/$design.def
