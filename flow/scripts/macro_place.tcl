source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set outline [plan_outline]
set slots [plan_sram_slots $outline]

# SRAMs by master, lane and role by hierarchy
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeregfile_128x64"} {
    lappend srams $inst
  }
}
if {[llength $srams] != [llength $slots]} {
  utl::error FLW 820 "Found [llength $srams] fakeregfile_128x64 instances, the floorplan has [llength $slots] places."
}

foreach slot $slots {
  set lane [dict get $slot lane]
  set kind [dict get $slot kind]
  set matches {}
  foreach inst $srams {
    set name [$inst getName]
    if {[plan_owner $name] == $lane && [regexp "${kind}\[^./\]*\[./\]" $name]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 821 "Lane $lane has [llength $matches] $kind SRAMs, expected one."
  }
  set inst [lindex $matches 0]

  # upright with the pin edge to the west, toward the logic
  $inst setOrient R0
  $inst setLocation [plan_dbu [dict get $slot x]] [plan_dbu [dict get $slot y]]
  $inst setPlacementStatus FIRM
  utl::info FLW 822 [format "%s at (%.3f, %.3f) R0" [$inst getName] [dict get $slot x] [dict get $slot y]]

  # the channel in front of the pins stays free for the pin drivers and hold buffers
  lassign [dict get $slot channel] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [plan_dbu $x0] [plan_dbu $y0] [plan_dbu $x1] [plan_dbu $y1]]
  $blockage setSoft
}
