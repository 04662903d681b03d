source [file join [file dirname [info script]] floorplan_plan.tcl]

# the global placer treats the lane regions as guides only, so legalization fences every
# cell into the region of its owner, and the fences go again once the cells are legal
set block [ord::get_db_block]
set owners [plan_owners]
set regions [dict create]
foreach owner {0 1 2 3 regs} name {lane0 lane1 lane2 lane3 regs} {
  set region [$block findRegion $name]
  if {$region == "NULL"} {
    utl::error FLW 860 "The floorplan has no region $name."
  }
  $region setRegionType EXCLUSIVE
  dict set regions $owner [odb::dbGroup_create $region $name]
}

# cells without an owner, such as buffers on wide nets, stay in the region they lie in
proc nearest_owner {inst} {
  set box [$inst getBBox]
  set x [plan_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [plan_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best ""
  set best_distance 1e9
  foreach owner {0 1 2 3 regs} name {lane0 lane1 lane2 lane3 regs} {
    foreach region_box [[[ord::get_db_block] findRegion $name] getBoundaries] {
      lassign [list [plan_um [$region_box xMin]] [plan_um [$region_box yMin]] \
        [plan_um [$region_box xMax]] [plan_um [$region_box yMax]]] x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$distance < $best_distance} {
        set best $owner
        set best_distance $distance
      }
    }
  }
  return $best
}

set counts [dict create 0 0 1 0 2 0 3 0 regs 0]
set by_place 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || ![$master isCoreAutoPlaceable]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $owners $name]} {
    set owner [dict get $owners $name]
  } else {
    set owner [nearest_owner $inst]
    incr by_place
  }
  [dict get $regions $owner] addInst $inst
  dict incr counts $owner
}
utl::info FLW 861 "cells fenced: lanes [lmap lane {0 1 2 3} {dict get $counts $lane}], regs [dict get $counts regs], $by_place of them by place"
