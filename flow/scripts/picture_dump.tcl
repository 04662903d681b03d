source [file join [file dirname [info script]] floorplan_plan.tcl]

read_db $::env(LZP_PICTURE_ODB)
set block [ord::get_db_block]

proc box_line {kind box} {
  format "%s %.3f %.3f %.3f %.3f" $kind [plan_um [$box xMin]] [plan_um [$box yMin]] [plan_um [$box xMax]] [plan_um [$box yMax]]
}

set stream [open $::env(LZP_PICTURE_DATA) w]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  lappend outline [format "%.3f %.3f" [plan_um [[$points get $i] x]] [plan_um [[$points get $i] y]]]
}
puts $stream "die [join $outline { }]"

# cells by the lane region they belong to
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    continue
  }
  if {[$master isBlock]} {
    puts $stream [box_line macro [$inst getBBox]]
  } elseif {[$master getType] != "CORE_WELLTAP"} {
    set region [$inst getRegion]
    puts $stream [box_line [expr {$region == "NULL" ? "cell" : [$region getName]}] [$inst getBBox]]
  }
}

# channels, not the blockage that fills the notch
set core_boxes [plan_core_boxes [plan_outline]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set um [list [plan_um [$box xMin]] [plan_um [$box yMin]] [plan_um [$box xMax]] [plan_um [$box yMax]]]
  if {[plan_overlap $um [lindex $core_boxes 0]] > 0 || [plan_overlap $um [lindex $core_boxes 1]] > 0} {
    puts $stream [box_line channel $box]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] != "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $stream [box_line pin $box]
    }
  }
}
close $stream
