source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]

# supplies, VDDARRAY! on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap sizes: the layout's settings

# TopMetal1 pairs stand just outside both sides of the keep-out, so two
# pitches span the keep-out, the gaps and one pair. The offset is counted to
# the centre of the first strap.
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set keepout_gap 3.0
set pair_width [expr {2 * $top1_width + $top1_spacing}]
set top1_pitch [expr {([lindex $keepout_size 0] + 2 * $keepout_gap + $pair_width) / 2}]
set die [$block getDieArea]
set keepout_x1 [lindex [keepout_box] 0]
set west_pair [expr {$keepout_x1 - $keepout_gap - $pair_width + $top1_width / 2 - $core_x}]
set top1_offset [expr {round(100 * ($west_pair - floor($west_pair / $top1_pitch) * $top1_pitch)) / 100.0}]
puts [format "pdn: TopMetal1 %.1f um pairs every %.2f um from %.2f um" $pair_width $top1_pitch $top1_offset]

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -spacing $top1_spacing \
  -pitch $top1_pitch -offset $top1_offset -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -spacing $top2_spacing \
  -pitch $top2_pitch -offset [expr {$top2_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 across the macros' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -spacing $metal5_spacing \
  -pitch $metal5_pitch -offset [expr {$metal5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# rails that stop just short of a TopMetal1 strap of their net
# The rows end at the macro halos, and west of two tiles the VDD rails stop
# 0.01 um before a strap that stands in the halo, so they get no via there
# and are fed from the strap 78 um away. Such a rail is carried across the
# strap and given the via stack of a full crossing.
set tech [[ord::get_db] getTech]
set metal1 [$tech findLayer Metal1]
set top1 [$tech findLayer TopMetal1]
set reach [dbu 1.0]
set stack {}
foreach cut {1_2 2_3 3_4 4_5 5_6} {
  foreach via [$block getVias] {
    if {[string match "via${cut}_[dbu $top1_width]_[dbu $rail_width]_*" [$via getName]]} {
      lappend stack $via
      break
    }
  }
}
if {[llength $stack] != 5} {
  error "pdn: the via stack of a rail crossing a TopMetal1 strap was not found"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top1} {
        lappend straps $box
      }
    }
  }
  set extended 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal1 || [$box getWireShapeType] ne "FOLLOWPIN"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach strap $straps {
        if {$y < [$strap yMin] || $y > [$strap yMax]} {
          continue
        }
        set centre [expr {([$strap xMin] + [$strap xMax]) / 2}]
        if {[$box xMax] < [$strap xMin] && [$box xMax] >= [$strap xMin] - $reach} {
          set x1 [$box xMax]
          set x2 [$strap xMax]
        } elseif {[$box xMin] > [$strap xMax] && [$box xMin] <= [$strap xMax] + $reach} {
          set x1 [$strap xMin]
          set x2 [$box xMin]
        } else {
          continue
        }
        odb::dbSBox_create $swire $metal1 $x1 [$box yMin] $x2 [$box yMax] FOLLOWPIN
        foreach via $stack {
          odb::dbSBox_create $swire $via $centre $y STRIPE
        }
        incr extended
      }
    }
  }
  puts "pdn: $extended $net_name rails carried across a strap they stopped short of"
}

# supply pins on TopMetal2 at the north and south edges
# Each pin is a stub outside the outermost TopMetal2 strap, tied by TopVia2 to
# the nearest TopMetal1 strap of its net that reaches the edge, so it never
# crosses the other rail.
proc add_supply_pin {net_name edge x_target} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set top1 [$tech findLayer TopMetal1]
  set top2 [$tech findLayer TopMetal2]
  set die [$block getDieArea]
  set net [$block findNet $net_name]
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top1} {
        continue
      }
      if {($edge eq "north" && [$box yMax] < [$die yMax]) || ($edge eq "south" && [$box yMin] > [$die yMin])} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set distance [expr {abs($centre - [dbu $x_target])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $box
        set best_distance $distance
        set best_wire $swire
      }
    }
  }
  if {$best eq ""} {
    error "pdn: no TopMetal1 strap of $net_name reaches the $edge edge"
  }

  set centre [expr {([$best xMin] + [$best xMax]) / 2}]
  set x1 [expr {$centre - [dbu 5.0]}]
  set x2 [expr {$centre + [dbu 5.0]}]
  if {$edge eq "north"} {
    set y2 [$die yMax]
    set y1 [expr {$y2 - [dbu 12.0]}]
  } else {
    set y1 [$die yMin]
    set y2 [expr {$y1 + [dbu 12.0]}]
  }
  odb::dbSBox_create $best_wire $top2 $x1 $y1 $x2 $y2 STRIPE

  # cuts of 0.9 um at 1.06 um space inside 0.5 um of enclosure
  set via [$tech findVia TopVia2EWNS]
  set cut_pitch [dbu 1.96]
  set margin [dbu 0.95]
  for {set x [expr {[$best xMin] + $margin}]} {$x <= [$best xMax] - $margin} {incr x $cut_pitch} {
    for {set y [expr {$y1 + $margin}]} {$y <= $y2 - $margin} {incr y $cut_pitch} {
      odb::dbSBox_create $best_wire $via $x $y STRIPE
    }
  }

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $top2 $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  puts [format "pdn: %s pin on the %s edge at x %.2f um" $net_name $edge [um $centre]]
}

set die_width [um [$die xMax]]
foreach net_name {VDD VSS} offset {0.0 0.05} {
  foreach share {0.2 0.5 0.8} {
    add_supply_pin $net_name north [expr {($share + $offset) * $die_width}]
  }
  foreach share {0.3 0.7} {
    add_supply_pin $net_name south [expr {($share + $offset) * $die_width}]
  }
}

write_db $results/pdn.odb
write_def $results/pdn.def
