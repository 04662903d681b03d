source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set outline [plan_outline]
set slots [plan_sram_slots $outline]

# cells go to their lane by hierarchical name, combinational cells without one by connectivity
set owners [plan_owners]
set areas [plan_owner_areas $owners]
utl::info FLW 830 [format "cell area by owner: lanes %.0f %.0f %.0f %.0f, regs %.0f, top %.0f um2" \
  {*}[lmap owner {0 1 2 3 regs top} {dict get $areas $owner}]]

set regs_area [plan_regs_area $outline $slots]
set blocked [list [plan_row_box $slots a] [plan_row_box $slots b]]
set lane_areas [plan_lane_areas [lmap lane {0 1 2 3} {dict get $areas $lane}] $blocked]

# the placers cannot hold these regions as fences: global placement bounds a group by the box
# around its region, which takes in the notch and the SRAM rows, and counts every blockage in
# the core against it, and legalizing into fences stalled or could not place cells once 40% of
# them had to move, so the regions carry the lane plan as guides without groups
proc make_region {name boxes} {
  set block [ord::get_db_block]
  set region [$block findRegion $name]
  if {$region != "NULL"} {
    odb::dbRegion_destroy $region
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType SUGGESTED
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [plan_dbu $x0] [plan_dbu $y0] [plan_dbu $x1] [plan_dbu $y1]
  }
  return $region
}

set regions [dict create regs [make_region regs [list $regs_area]]]
utl::info FLW 833 [format "register block in the south band from x %.2f to %.2f um" [lindex $regs_area 0] [lindex $regs_area 2]]
for {set lane 0} {$lane < 4} {incr lane} {
  set boxes [dict get $lane_areas $lane]
  dict set regions $lane [make_region lane$lane $boxes]
  utl::info FLW 831 "lane $lane area [join [lmap box $boxes {format {(%.2f %.2f %.2f %.2f)} {*}$box}]] um"
}

set counts [dict create 0 0 1 0 2 0 3 0 regs 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $owners $name]} {
    set owner [dict get $owners $name]
    [dict get $regions $owner] addInst $inst
    dict incr counts $owner
  }
}
utl::info FLW 832 "cells in regions: lanes [lmap lane {0 1 2 3} {dict get $counts $lane}], regs [dict get $counts regs]"
