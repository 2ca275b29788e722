set block [ord::get_db_block]
set stage_pattern [format {(^|[./])%s($|[$\[]|_reg)} $sync_first_stage]
set bin_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows of flops in bands a few cell rows high, each band read in the other
# direction to the one before it.
proc snake {insts upward bin_height} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {$y / $bin_height}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    lappend keyed [list $band $x $inst]
  }
  set ordered {}
  set direction -decreasing
  foreach band [lsort -integer -unique [lmap item $keyed {lindex $item 0}]] {
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    set row [lsearch -all -inline -integer -index 0 $keyed $band]
    lappend ordered {*}[lsort -integer -index 1 $direction $row]
  }
  return [lmap item $ordered {lindex $item 2}]
}

# scan flops by position, split into columns of equal count
set keyed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    lappend keyed [list [lindex [location $inst] 0] $inst]
  }
}
set keyed [lsort -integer -index 0 $keyed]
set flop_count [llength $keyed]
if {$flop_count < $scan_chains} {
  error "scan: $flop_count scan flops for $scan_chains chains"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set chain_file [open $results/scan_chains.txt w]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
  set column [lmap item [lrange $keyed $first [expr {$first + $length - 1}]] {lindex $item 1}]
  incr first $length

  # up the west half of the column and down the east half
  set half [expr {$length / 2}]
  set order [concat [snake [lrange $column 0 [expr {$half - 1}]] 1 $bin_height] [snake [lrange $column $half end] 0 $bin_height]]

  # a synchronizer first stage never drives scan_out
  for {set last [expr {$length - 1}]} {$last >= 0} {incr last -1} {
    if {![regexp $stage_pattern [plain_name [lindex $order $last]]]} {
      break
    }
  }
  if {$last < 0} {
    error "scan: chain $chain holds only synchronizer first stages"
  }
  set tail [lindex $order $last]
  set order [lreplace $order $last $last]
  lappend order $tail

  # stitch
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set wire 0
  set last_location [location [lindex $order 0]]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$block makeNewNetName]]
      $q connect $previous
    }
    set here [location $inst]
    incr wire [expr {abs([lindex $here 0] - [lindex $last_location 0]) + abs([lindex $here 1] - [lindex $last_location 1])}]
    set last_location $here
    puts $chain_file "$chain [plain_name $inst]"
  }

  # scan_out leaves its tie and takes the last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  set unused [list $old]
  while {[llength $unused] > 0} {
    set net [lindex $unused 0]
    set unused [lrange $unused 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach driver $drivers {
      set inputs {}
      set busy 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set busy 1
        }
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      if {!$busy} {
        odb::dbInst_destroy $driver
        lappend unused {*}$inputs
      }
    }
  }
  puts [format "scan: chain %d, %d flops, %.0f um, ends on %s" $chain $length \
    [expr {$wire / double([$block getDbUnitsPerMicron])}] [plain_name $tail]]
}
close $chain_file
