source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]

# fast corner for hold
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
define_scene slow -mode default \
  -liberty [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram}_slow_1p08V_125C.lib]
define_scene fast -mode default \
  -liberty [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram}_fast_1p32V_m55C.lib]

# macros leave the clock until the register tree stands
# The tree builder gives the SRAMs a shorter tree of their own, which clocks
# them about 0.8 ns ahead of their capture registers. Their clock pins are
# therefore hung on leaf nets of those registers after the tree is built.
set macro_clock_pins {A_CLK A_BIST_CLK}
set macro_clock {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    [$inst findITerm $pin] disconnect
    dict lappend macro_clock $inst $pin
  }
}

# registers' places from placement (clock gates aside), for the clone's
# legalization and the check after the repair below
set register_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    dict set register_places [$inst getName] [$inst getLocation]
  }
}

# clock gates beside their registers, one gate a cluster
# The placer leaves each gate at one end of its group, and the branch behind it
# then runs late against the rest of the tree. A group that is spread over the
# die is cut at its widest gap until each part fits in a square of
# gate_reach, and each part gets a copy of the gate at its median register.
# A part also keeps to gate_sinks registers, eight leaves of six, so that the
# gate drives its leaves directly and its branch stays as short as the rest.
set dbu [$block getDbUnitsPerMicron]
set gate_reach [expr {300 * $dbu}]
set gate_gap [expr {40 * $dbu}]
set gate_sinks 48

proc sink_clusters {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {(max($width, $height) <= $::gate_reach && [llength $sinks] <= $::gate_sinks) || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut [expr {[llength $sorted] / 2}]
  set widest 0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set split $i
    }
  }
  if {$widest >= $::gate_gap} {
    set cut $split
  }
  return [concat [sink_clusters [lrange $sorted 0 [expr {$cut - 1}]]] [sink_clusters [lrange $sorted $cut end]]]
}

proc median_of {sinks axis} {
  set values [lsort -integer [lmap sink $sinks {lindex $sink $axis}]]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# The two rows between the lane region's top edge and the partial blockages
# of the north tile gaps are full of registers. A gate copy set down there or
# in the region's box without being a member found no room, and the legalizer
# moved it 269 to 352 um away (layout c14). Such a gate joins the region, whose
# edge rows lie within gate_region_margin of its registers.
set gate_region_margin [expr {10 * $dbu}]
set lane_region [$block findRegion lanes]
set lane_region_box [lindex [$lane_region getBoundaries] 0]
set lane_region_box [list [$lane_region_box xMin] [$lane_region_box yMin] [$lane_region_box xMax] [$lane_region_box yMax]]
proc near_box {inst box margin} {
  lassign [$inst getLocation] x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 - $margin && $x < $x1 + $margin && $y >= $y0 - $margin && $y < $y1 + $margin}]
}

set gated_nets {}
set gates [lmap inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set inst
}]
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set clusters [sink_clusters $sinks]
  set copy 0
  foreach cluster $clusters {
    if {$copy == 0} {
      set inst $gate
      set cluster_net $net
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
      if {[$gate getRegion] ne "NULL"} {
        [$gate getRegion] addInst $inst
      }
      foreach pin {CLK GATE SCE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set cluster_net [odb::dbNet_create $block "[$net getName]_copy$copy"]
      [$inst findITerm GCLK] connect $cluster_net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $cluster_net
      }
    }
    $inst setLocation [median_of $cluster 1] [median_of $cluster 2]
    $inst setPlacementStatus PLACED
    if {[$inst getRegion] eq "NULL" && [near_box $inst $lane_region_box $gate_region_margin]} {
      $lane_region addInst $inst
    }
    lappend gated_nets [$cluster_net getName]
    puts [format "cts: clock gate %s to (%.1f, %.1f) among %d registers" [plain_name $inst] \
      [um [median_of $cluster 1]] [um [median_of $cluster 2]] [llength $cluster]]
    incr copy
  }
}
puts "cts: [llength $gates] clock gates, [llength $gated_nets] after the copies"

# The registers stay while the gates are legalized and the trees are built,
# and other cells make room: set down on top of their registers, gate copies
# had the legalizer push a register of the argmax tag 353 um away from its
# gate (layout c13).
dict for {name place} $register_places {
  [$block findInst $name] setPlacementStatus FIRM
}
detailed_placement

# clock trees, gated branches first
# The kit's fanout limit of 8 holds on clock nets too. Leaves take six
# registers, so that every leaf net has room for the two clock pins of a macro.
# The branches behind the lane clock gates are built first, so that their delay
# is known when the trunks are balanced. Built in one pass, they came out 0.3 ns
# late.
set fanout_limit 8
set cluster_size 6
set max_skew 0.4

# lane trees inside the lane region
# The legalizer keeps every cell that is not a member out of a region, and the
# cells of a new tree are not. The lane trees' leaves therefore stood in rows
# along the region's edge, up to 200 um from their registers, and their long
# wires drew sixteen-fold drivers, whose clusters overloaded the Metal1 supply
# pins and rails there. The region is lifted while the lane trees are built,
# and their cells join it afterwards.
set lanes [$block findRegion lanes]
set lane_box [lindex [$lanes getBoundaries] 0]
set lane_box [list [$lane_box xMin] [$lane_box yMin] [$lane_box xMax] [$lane_box yMax]]
set lane_members [$lanes getRegionInsts]
odb::dbRegion_destroy $lanes

# Sixteen-fold cells are kept out of the trees alone. An inv_16 at a leaf loads
# the level above with 44 fF, and a few side by side draw more current than a
# Metal1 supply pin carries.
set_dont_use $clock_dont_use
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cluster_size -apply_ndr none -clk_nets $gated_nets

proc is_repeater {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && ![[$inst getMaster] isBlock]}]
}

set lanes [odb::dbRegion_create $block lanes]
odb::dbBox_create $lanes {*}$lane_box
foreach inst $lane_members {
  $lanes addInst $inst
}
set lane_gates {}
foreach inst $lane_members {
  if {[$inst findITerm GCLK] ne "NULL"} {
    dict set lane_gates [$inst getName] 1
  }
}
set nets {}
foreach name $gated_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $lane_gates [[$iterm getInst] getName]]} {
      lappend nets $net
    }
  }
}
set joined 0
while {[llength $nets] > 0} {
  set below {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} {
        continue
      }
      $lanes addInst $inst
      incr joined
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend below [$output getNet]
        }
      }
    }
  }
  set nets $below
}
puts "cts: $joined cells of the lane trees join the lane region"

# The other gated branches were built with the region lifted too, and a cell of
# theirs that stands inside its box would be pushed out to the region's edge:
# the first buffer of the sequencer's tag gate went 320 um west of its gate
# and put its five registers 0.12 ns after every other register (layout c12).
# Such cells join the region where they stand.
proc in_box {inst box} {
  lassign [$inst getLocation] x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}
set nets {}
foreach name $gated_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $lane_gates [[$iterm getInst] getName]]} {
      lappend nets $net
    }
  }
}
set inside 0
while {[llength $nets] > 0} {
  set below {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} {
        continue
      }
      if {[$inst getRegion] eq "NULL" && [in_box $inst $lane_box]} {
        $lanes addInst $inst
        incr inside
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend below [$output getNet]
        }
      }
    }
  }
  set nets $below
}
puts "cts: $inside cells of other gated branches inside the lane region's box join it"
detailed_placement

# The trunks are built with the region lifted as well. With it in place, the
# tree builder's legalization pushed a trunk buffer that drives one of lane
# 2's gate copies to the region's edge, 324 um from the gate, and that one
# buf_1 wire put the branch 0.36 ns late (layout c17). Trunk cells that stand
# inside the region's box join it afterwards, as the gated branches' do.
set lane_members [$lanes getRegionInsts]
odb::dbRegion_destroy $lanes
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cluster_size -apply_ndr none -max_skew $max_skew -clk_nets {clk tck}
unset_dont_use $clock_dont_use
set lanes [odb::dbRegion_create $block lanes]
odb::dbBox_create $lanes {*}$lane_box
foreach inst $lane_members {
  $lanes addInst $inst
}
set nets [list [[$block findBTerm clk] getNet] [[$block findBTerm tck] getNet]]
set inside 0
while {[llength $nets] > 0} {
  set below {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} {
        continue
      }
      if {[$inst getRegion] eq "NULL" && [in_box $inst $lane_box]} {
        $lanes addInst $inst
        incr inside
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend below [$output getNet]
        }
      }
    }
  }
  set nets $below
}
puts "cts: $inside trunk cells inside the lane region's box join it"
detailed_placement

# The registers are held FIRM from the gates' legalization until the timing
# repair below has been legalized: the tree builder legalizes the buffers it
# adds, and it had moved two sequencer registers 348 um from the two full rows
# above the lane region, across the region (layout c15).

# macros onto leaf nets of their capture registers
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

set leaf_nets {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set leaf_nets [$iterm getNet] 1
}
# free clock nets: nets of the clk tree that no gate stops
# Leaves behind a gate would stop the macro clock with the gate. The registers
# beside a macro are mostly gated now, so nets above the leaves may serve too.
set behind_gates {}
set nets [lmap name $gated_nets {$block findNet $name}]
while {[llength $nets] > 0} {
  set below {}
  foreach net $nets {
    dict set behind_gates $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend below [$output getNet]
          }
        }
      }
    }
  }
  set nets $below
}
set free_nets {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set below {}
  foreach net $nets {
    if {[dict exists $behind_gates $net]} {
      continue
    }
    dict set free_nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend below [$output getNet]
          }
        }
      }
    }
  }
  set nets $below
}
set leaf_nets [lmap net [dict keys $leaf_nets] {
  if {[dict exists $behind_gates $net]} {
    continue
  }
  set net
}]
puts "cts: [dict size $behind_gates] clock nets behind gates, [dict size $free_nets] free, [llength $leaf_nets] of them leaves"
set room [expr {$fanout_limit - [llength $macro_clock_pins]}]

estimate_parasitics -placement
set_propagated_clock [all_clocks]
set leaf_reach [expr {150 * [$block getDbUnitsPerMicron]}]

# The snapshot banks' read to the lanes is the longest path of the block, and
# their address and data inputs have nanoseconds to spare, so those two macros
# are clocked earlier than the rest by the lead below. The SRAM's clock to output (2.3 ns at
# the fast corner) keeps the capture registers clear of hold.
set default_lead 0.1
set macro_lead [dict create u_snapshot_buffer.u_sram_0.u_macro 0.2 u_snapshot_buffer.u_sram_1.u_macro 0.2]
set macro_tolerance 0.08
set macro_tries 6
set macro_buffer sg13g2_buf_4
set macro_tap_buffer sg13g2_buf_8

proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [pin_location $iterm] x y
      set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      return [list $x $y $arrival]
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  lassign [$bterm getFirstPinLocation] found x y
  return [list $x $y 0.0]
}

# register and macro clock pins anywhere below a clock net
# A long wire slows every branch under the net, so a macro's push is measured
# at the registers, not at the net's own loads.
proc sinks_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set below {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend below [$output getNet]
            }
          }
        } else {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set nets $below
  }
  return $pins
}

# A macro beyond the leaf reach is fed through a buffer of its own beside the
# net's driver, so that its long wire loads only that buffer. Hung straight on
# a net 516 um away, one SRAM slowed the branch of the result FIFO's output
# registers and put them 0.22 ns after the mean of the port registers.
proc hook_macro {inst pins net far tap_name} {
  set block [ord::get_db_block]
  if {!$far} {
    foreach pin $pins {
      [$inst findITerm $pin] connect $net
    }
    return
  }
  lassign [driver_arrival $net] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_tap_buffer] $tap_name]
  set tap [odb::dbNet_create $block "${tap_name}_net"]
  $tap setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tap
  foreach pin $pins {
    [$inst findITerm $pin] connect $tap
  }
}

proc unhook_macro {inst pins tap_name} {
  set block [ord::get_db_block]
  foreach pin $pins {
    [$inst findITerm $pin] disconnect
  }
  set buffer [$block findInst $tap_name]
  if {$buffer ne "NULL"} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy [$block findNet "${tap_name}_net"]
  }
}

dict for {inst pins} $macro_clock {
  set name [$inst getName]
  set captures {}
  foreach end [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -levels 2] {
    set clock_pin [[sta::sta_to_db_inst [$end instance]] findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      lappend captures "[[$clock_pin getInst] getName]/CLK"
    }
  }
  set capture_latencies [lmap pin $captures {get_property [get_pins $pin] arrival_max_rise}]
  set capture_mean [expr {[tcl::mathop::+ 0.0 {*}$capture_latencies] / max(1, [llength $capture_latencies])}]

  # the free net near the macro clock pin that is nearest in time to its
  # capture registers, less the lead
  # Hung on the nearest leaf, a macro could sit on a late branch and give up to
  # 0.4 ns of its read path to a capture register on an earlier one. Hung on
  # the earliest, it came a nanosecond ahead once its neighbours were gated.
  # The driver's time alone misses the wire: a net 500 um away brought a macro
  # 0.4 ns late, so the nearest few in time are tried and measured.
  lassign [pin_location [$inst findITerm A_CLK]] pin_x pin_y
  set lead [expr {[dict exists $macro_lead [plain_name $inst]] ? [dict get $macro_lead [plain_name $inst]] : $default_lead}]
  set target [expr {$capture_mean - $lead}]
  set chosen ""
  set tried {}
  set tap_name "clkbuf_macro_[$inst getId]_tap"
  foreach reach [list $leaf_reach [expr {2 * $leaf_reach}] [expr {4 * $leaf_reach}]] {
    set candidates {}
    foreach net [dict keys $free_nets] {
      if {[dict exists $tried $net] || [sink_count $net] > $room || [llength [$net getBTerms]] > 0} {
        continue
      }
      lassign [driver_arrival $net] x y arrival
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance <= $reach} {
        lappend candidates [list [expr {abs($arrival - $target)}] $net $distance]
      }
    }
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$macro_tries - 1}]] {
      lassign $candidate - net distance
      dict set tried $net 1
      set others [sinks_below $net]
      set before [lmap pin $others {get_property $pin arrival_max_rise}]
      set far [expr {$distance > $leaf_reach}]
      hook_macro $inst $pins $net $far $tap_name
      estimate_parasitics -placement
      set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
      set pushed 0.0
      foreach pin $others old $before {
        set pushed [expr {max($pushed, [get_property $pin arrival_max_rise] - $old)}]
      }
      unhook_macro $inst $pins $tap_name
      set late [expr {max($arrival - $target, $pushed)}]
      if {$chosen eq "" || ($late <= $macro_tolerance && ($best_late > $macro_tolerance || $arrival > $best_arrival))
          || ($late > $macro_tolerance && $best_late > $macro_tolerance && $late < $best_late)} {
        set chosen $net
        set chosen_far $far
        set best_late $late
        set best_arrival $arrival
        set best_distance $distance
      }
    }
    if {$chosen ne "" && $best_late <= $macro_tolerance} {
      break
    }
  }
  if {$chosen eq ""} {
    error "cts: no free clock net of clk has room for the clock pins of $name"
  }
  hook_macro $inst $pins $chosen $chosen_far $tap_name

  # buffers in series where only an earlier net was in reach
  # Gated registers now stand beside most macros, and the free nets near them
  # arrive up to 0.6 ns ahead, which would break the skew bound at the macro.
  set chain 0
  estimate_parasitics -placement
  while {[get_property [get_pins $name/A_CLK] arrival_max_rise] < $target - $macro_tolerance && $chain < 8} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] "clkbuf_macro_[$inst getId]_$chain"]
    set net [odb::dbNet_create $block "clknet_macro_[$inst getId]_$chain"]
    $net setSigType CLOCK
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$inst findITerm A_CLK] getNet]
    foreach pin $pins {
      [$inst findITerm $pin] disconnect
      [$inst findITerm $pin] connect $net
    }
    [$buffer findITerm X] connect $net
    estimate_parasitics -placement
    incr chain
  }
  set best_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  dict set macro_captures $inst $captures
  puts [format "cts: %s clocked from %s, %.0f um away, %.3f ns, its capture registers %.3f ns" \
    [plain_name $inst] [$chosen getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}] $best_arrival $capture_mean]
  if {$chain > 0} {
    puts "cts: [plain_name $inst] behind $chain buffers"
  }
}

# double width and spacing on the root and the two levels below it
# Nets that reach a register or a macro keep the default rule.
set clock_sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_sinks [sta::sta_to_db_pin $pin] 1
}
create_ndr -name clock_trunk -width *2 -spacing *2
foreach clock_port {clk tck} {
  set nets [list [[$block findBTerm $clock_port] getNet]]
  for {set level 0} {$level <= 2} {incr level} {
    set below {}
    foreach net $nets {
      set loads {}
      set at_sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lappend loads $iterm
        if {[dict exists $clock_sinks $iterm] || [[[$iterm getInst] getMaster] isBlock]} {
          set at_sinks 1
        }
      }
      if {$at_sinks} {
        continue
      }
      assign_ndr -ndr clock_trunk -net [$net getName]
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend below [$output getNet]
            }
          }
        }
      }
    }
    puts "cts: $clock_port level $level, [llength $nets] nets"
    set nets $below
  }
}

# port budgets now follow the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# timing repair
# Hold is repaired with 0.1 ns in hand, because the SRAM inputs lost about half
# of it once the routed wires were extracted.
set hold_margin $cts_hold_margin
estimate_parasitics -placement

# The cells of the built trees are held too while the repair is legalized,
# with the registers: the buffers that the repair put into the two full rows
# above the lane region had the legalizer push two tree buffers there 228 um
# out of the rows, one of them the only driver of a lane's gate copy, and the
# clock skew grew from 0.5 to 0.9 ns (layout c16). A cell whose size the
# repair changes is legalized with the rest.
# Cells that were FIRM before, the spares, stay so.
set held {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {[[$inst getMaster] isBlock] || !($status eq "PLACED" || ($status eq "FIRM" && [dict exists $register_places [$inst getName]]))} {
    continue
  }
  set tree_cell [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set tree_cell 1
    }
  }
  if {$tree_cell} {
    $inst setPlacementStatus FIRM
    lappend held $inst [[$inst getMaster] getName]
  }
}
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
set resized 0
foreach {inst master} $held {
  if {[[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "cts: [expr {[llength $held] / 2}] registers and tree cells held through the repair's legalization, $resized of them resized"
detailed_placement
foreach {inst master} $held {
  $inst setPlacementStatus PLACED
}

# registers back in their places
# A register that the repair has moved further than register_reach from its
# place from placement, where its tree expects it, goes back and is held
# there while the legalizer makes room around it.
set register_reach [expr {50 * $dbu}]
set returned {}
dict for {name place} $register_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign $place x0 y0
  if {abs($x - $x0) + abs($y - $y0) > $register_reach} {
    puts [format "cts: %s back from (%.1f, %.1f) to (%.1f, %.1f)" [plain_name $inst] [um $x] [um $y] [um $x0] [um $y0]]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus FIRM
    lappend returned $inst
  }
}
if {[llength $returned] > 0} {
  detailed_placement
  foreach inst $returned {
    $inst setPlacementStatus PLACED
  }
}
puts "cts: [llength $returned] registers back in their places"

# gated nets left without a tree
# The tree builder leaves a gated net of a few registers without a tree, and
# the clock gate, of the kit's one size, then drives their wires alone. The
# legalizer and the repair above can move such a register far from its gate:
# two argmax registers ended 369 um apart behind one gate copy, with a clock
# slew of 266 ps at the typical corner, over sign-off's 150 ps (layout c13).
# After the repair, a net whose farthest register lies beyond gated_reach
# from its gate gets one buffer at the centre of its registers, inside the
# lane region where it stands in its box.
set gated_reach [expr {100 * $dbu}]
set gated_buffer sg13g2_buf_4
set buffered 0
foreach name $gated_nets {
  set net [$block findNet $name]
  set gate ""
  set sinks {}
  set repeated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      if {[is_repeater [$iterm getInst]]} {
        set repeated 1
      }
      lappend sinks $iterm
    }
  }
  if {$repeated || $gate eq "" || [llength $sinks] == 0} {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  set farthest 0
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
    incr sum_x $x
    incr sum_y $y
  }
  if {$farthest <= $gated_reach} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gated_buffer] "clkbuf_gated_[$gate getId]"]
  set below [odb::dbNet_create $block "clknet_gated_[$gate getId]"]
  $below setSigType CLOCK
  $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  if {[in_box $buffer $lane_box]} {
    $lanes addInst $buffer
  }
  [$buffer findITerm A] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $below
  }
  [$buffer findITerm X] connect $below
  incr buffered
  puts [format "cts: %s drives %d registers up to %.0f um away, through a buffer at their centre" \
    [plain_name $gate] [llength $sinks] [um $farthest]]
}
puts "cts: $buffered gated nets without a tree buffered"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_cts
report_clock_latency
report_clock_skew
foreach clock {clk tck} {
  set sinks [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  if {$clock eq "clk"} {
    lappend sinks {*}[get_pins */A_CLK] {*}[get_pins */A_BIST_CLK]
  }
  set latencies [lsort -real [lmap pin $sinks {get_property $pin arrival_max_rise}]]
  puts [format "cts: %s %d sinks, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $clock \
    [llength $latencies] [lindex $latencies 0] [lindex $latencies end] \
    [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
    [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
}
dict for {inst captures} $macro_captures {
  set capture_latencies [lmap pin $captures {get_property [get_pins $pin] arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$capture_latencies] / max(1, [llength $capture_latencies])}]
  puts [format "cts: %-45s clock %.3f ns, its %d capture registers %.3f ns" [plain_name $inst] \
    [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise] [llength $captures] $mean]
}
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $results/cts.odb
write_def $results/cts.def
