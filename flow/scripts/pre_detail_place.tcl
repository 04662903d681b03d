source [file join [file dirname [info script]] floorplan_plan.tcl]

# repair leaves buffers on the SRAM pins inside the channels, so for legalization each channel
# becomes an exclusive region that holds only the cells there on that SRAM's own nets
set block [ord::get_db_block]
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [[$inst getBBox] xMin] $inst
  }
}

# each fence starts on a site boundary, or the legalizer leaves the site cut by the channel edge
# open to other cells
set site [[lindex [$block getRows] 0] getSpacing]
set core_x [[$block getCoreArea] xMin]

plan_set_channel_blockages 1
set held 0
set index 0
foreach channel [plan_channels] {
  lassign [lindex $channel 0] x0 y0 x1 y1
  if {![dict exists $srams $x1]} {
    utl::error FLW 853 "No SRAM has its pin edge at x [plan_um $x1] um."
  }
  set nets {}
  foreach iterm [[dict get $srams $x1] getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
      dict set nets $net 1
    }
  }

  set fence_x [expr {$core_x + (($x0 - $core_x) / $site) * $site}]
  set region [odb::dbRegion_create $block sram_channel_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $fence_x $y0 $x1 $y1
  set group [odb::dbGroup_create $region sram_channel_$index]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[dict exists $nets [$iterm getNet]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }

  # the legalizer reserves a region only for the cells of its group, so an empty channel stays blocked
  if {$count == 0} {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    odb::dbBlockage_destroy [lindex $channel 1]
    odb::dbBlockage_create $block {*}[plan_channel_hard_box [lindex $channel 0]]
  }
  incr held $count
  incr index
}
utl::info FLW 852 "SRAM channels fenced for legalization, $held pin cells kept in them"
