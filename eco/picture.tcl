set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/ihp-sg13g2"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(DEF_FILE)

gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Layers/*" visible false

# the cells that the ECO added, in the box that holds them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names {}
set box {}
foreach line [split [string trim [read [open $::env(CHANGES_FILE)]]] \n] {
  if {[lindex $line 0] ne "added"} {
    continue
  }
  set inst [$block findInst [lindex $line 1]]
  lappend names [$inst getName]
  set bounds [$inst getBBox]
  set corners [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
  if {$box eq ""} {
    set box $corners
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
      [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
  }
}
foreach name $names {
  select -type Inst -name $name -highlight 0
}
set margin [expr {20 * $dbu}]
set area [list [expr {([lindex $box 0] - $margin) / double($dbu)}] [expr {([lindex $box 1] - $margin) / double($dbu)}] \
  [expr {([lindex $box 2] + $margin) / double($dbu)}] [expr {([lindex $box 3] + $margin) / double($dbu)}]]
puts "picture: [llength $names] added cells in $area"
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
