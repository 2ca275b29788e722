# spare clusters at the planned grid points
set spare_gates {
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
  mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 xor2 sg13g2_xor2_1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

set db [ord::get_db]
set block [ord::get_db_block]

set plan {}
set flop_area 0.0
set cluster_area 0.0
set area_limit 0.0
set plan_file [open $::env(SPARE_PLAN)]
while {[gets $plan_file line] >= 0} {
  if {[regexp {^# flop_area_um2 (\S+) cluster_area_um2 (\S+) limit_um2 (\S+)} $line -> flop_area cluster_area area_limit]} {
    continue
  }
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name x y flop reason
  lappend plan [list $name $x $y $flop $reason]
}
close $plan_file
if {[llength $plan] == 0 || $area_limit == 0.0} {
  error "spares: no clusters or no area figures in $::env(SPARE_PLAN)"
}

# flops over the control units
# The plan places flops in a checkerboard and where a row is out of reach. A
# cluster also takes one when it is the nearest to the centre of a control
# unit's registers, or the nearest for a quarter of them.
proc nearest_cluster {plan x y} {
  set best ""
  set best_distance 1e30
  foreach cluster $plan {
    lassign $cluster name cluster_x cluster_y
    set distance [expr {hypot($cluster_x - $x, $cluster_y - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

set unit_flops {}
foreach unit $spare_control_units {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [plain_name $inst]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      set box [$inst getBBox]
      lappend registers [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  if {[llength $registers] == 0} {
    error "spares: control unit $unit has no registers"
  }
  set share {}
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    lassign $register x y
    dict incr share [nearest_cluster $plan $x $y]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre [nearest_cluster $plan [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
  dict set unit_flops $centre 1
  dict for {name count} $share {
    if {$count >= 0.25 * [llength $registers]} {
      dict set unit_flops $name 1
    }
  }
  puts [format "spares: %-22s %4d registers, clusters [lsort [dict keys $share]]" $unit [llength $registers]]
}

# cells
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lanes [$block findRegion lanes]
set lane_box [lindex [$lanes getBoundaries] 0]
set spare_cells 0
set spare_flops 0
set unit_only 0
set spare_area 0.0
set in_lanes 0
foreach cluster $plan {
  lassign $cluster name x y flop reason
  set cells {}
  dict for {kind master} $spare_gates {
    lappend cells ${name}_$kind $master
  }
  if {$flop || [dict exists $unit_flops $name]} {
    lappend cells ${name}_flop $spare_flop
    incr spare_flops
    if {!$flop} {
      incr unit_only
    }
  }

  # two rows of cells centred on the grid point, each input on a tie of its own cluster
  set members {}
  set inputs {}
  set width 0
  foreach {cell master_name} $cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $cell]
    lappend members $inst
    incr width [$master getWidth]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }
  }
  set tie_master [$db findMaster $spare_tie]
  set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set inst [odb::dbInst_create $block $tie_master ${name}_tie_$tie]
    lappend members $inst
    incr width [$tie_master getWidth]
    set net [odb::dbNet_create $block ${name}_low_$tie]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
  }

  # the gates and ties carry dont_touch, so that no repair removes or resizes
  # them; the flop does not, since the tree builder stops on one
  foreach inst $members {
    if {[[$inst getMaster] getName] ne $spare_flop} {
      $inst setDoNotTouch 1
    }
  }

  set half [expr {$width / 2}]
  set left [expr {[dbu $x] - $half / 2}]
  set cursor $left
  set row 0
  foreach inst $members {
    set inst_width [[$inst getMaster] getWidth]
    if {$row == 0 && $cursor - $left + $inst_width > $half + $site_width} {
      set row 1
      set cursor $left
    }
    $inst setLocation [expr {($cursor / $site_width) * $site_width}] [expr {[dbu $y] + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor $inst_width
    set spare_area [expr {$spare_area + [um $inst_width] * [um $row_height]}]
    incr spare_cells
  }

  # clusters inside the lane region's box join the region
  if {[$lane_box xMin] <= [dbu $x] && [dbu $x] <= [$lane_box xMax] && [$lane_box yMin] <= [dbu $y] && [dbu $y] <= [$lane_box yMax]} {
    foreach inst $members {
      $lanes addInst $inst
    }
    incr in_lanes
  }
}
global_connect

puts [format "spares: %d clusters (%d in the lane region), %d cells, %d flops (%d over control units only), %.0f um2" \
  [llength $plan] $in_lanes $spare_cells $spare_flops $unit_only $spare_area]
if {$spare_area > $area_limit} {
  error [format "spares: %.0f um2 exceed the %.0f um2 that the plan allows" $spare_area $area_limit]
}
