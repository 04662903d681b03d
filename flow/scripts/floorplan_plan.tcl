proc plan_um {dbu_value} {
  expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc plan_dbu {micron_value} {
  expr {round($micron_value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc plan_property {name} {
  set property [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  if {$property == "NULL"} {
    utl::error FLW 801 "The block has no floorplan property $name, run the floorplan stage first."
  }
  return [plan_um [plan_dbu [$property getValue]]]
}

proc plan_set_property {name value} {
  set block [ord::get_db_block]
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property == "NULL"} {
    odb::dbDoubleProperty_create $block $name $value
  } else {
    $property setValue $value
  }
}

# lane of an instance: 0 to 3, regs, or empty for top-level cells
proc plan_owner {name} {
  if {[regexp {^\\?u_lane([0-9]+)[./]} $name -> lane]} {
    return $lane
  }
  if {[regexp {^\\?u_regs[./]} $name]} {
    return regs
  }
  return ""
}

# outline in microns: die box, notch corner and core margin
proc plan_outline {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  dict set outline width [plan_um [$die xMax]]
  dict set outline height [plan_um [$die yMax]]
  dict set outline notch_x [plan_property lzp_notch_x]
  dict set outline notch_y [plan_property lzp_notch_y]
  dict set outline margin [plan_um [$core xMin]]
  return $outline
}

# core rectangles of the L in microns: the south band and the north-west arm
proc plan_core_boxes {outline} {
  dict with outline {
    return [list \
      [list $margin $margin [expr {$width - $margin}] [expr {$notch_y - $margin}]] \
      [list $margin [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$height - $margin}]]]
  }
}

# the two SRAM rows: four upright macros each, pins to the west, a channel in front of every pin edge
proc plan_sram_slots {outline} {
  set master [[ord::get_db] findMaster fakeregfile_128x64]
  if {$master == "NULL"} {
    utl::error FLW 802 "The SRAM master fakeregfile_128x64 is not loaded."
  }
  set sram_width [plan_um [$master getWidth]]
  set sram_height [plan_um [$master getHeight]]
  set channel $::env(LZP_SRAM_CHANNEL)
  set sram_y_step 2.16
  set slots {}
  dict with outline {
    # lanes 0 and 1 against the notch's west edge, level with its inner corner
    set row_a_y [expr {$notch_y - $margin}]
    set row_a_east [expr {$notch_x - $margin}]
    # lanes 2 and 3 under the notch, against the east edge
    set row_b_y [expr {floor(($notch_y - $margin - $sram_height) / $sram_y_step + 1e-6) * $sram_y_step}]
    set row_b_east [expr {$width - $margin}]
  }

  # An SRAM's bottom must be a multiple of 2.16 um, the row height times the M4 pitch over
  # their common factor, so that it stands on a row boundary and its M4 pins lie on M4
  # tracks. In r10 the row at 39.69 um had its pins 6 nm off the tracks, and the router
  # left 1,560 violations at its pin edges against 2 at the row on the grid.
  foreach y [list $row_a_y $row_b_y] {
    set steps [expr {$y / $sram_y_step}]
    if {abs($steps - round($steps)) > 1e-6} {
      utl::error FLW 804 [format "SRAM row at y %.3f um is not on the %.2f um grid of rows and M4 tracks." $y $sram_y_step]
    }
  }
  foreach {row east y lanes} [list a $row_a_east $row_a_y {0 1} b $row_b_east $row_b_y {2 3}] {
    set kinds [list [list cand [lindex $lanes 0]] [list cand [lindex $lanes 1]] \
      [list price [lindex $lanes 0]] [list price [lindex $lanes 1]]]
    for {set column 0} {$column < 4} {incr column} {
      set x [expr {$east - (4 - $column) * $sram_width - (3 - $column) * $channel}]
      lassign [lindex $kinds $column] kind lane
      lappend slots [dict create row $row column $column lane $lane kind $kind \
        x $x y $y width $sram_width height $sram_height \
        channel [list [expr {$x - $channel}] $y $x [expr {$y + $sram_height}]]]
    }
  }
  return $slots
}

# footprint of one SRAM row including the channels
proc plan_row_box {slots row} {
  set boxes {}
  foreach slot $slots {
    if {[dict get $slot row] == $row} {
      lappend boxes [list [lindex [dict get $slot channel] 0] [dict get $slot y] \
        [expr {[dict get $slot x] + [dict get $slot width]}] [expr {[dict get $slot y] + [dict get $slot height]}]]
    }
  }
  set x0 [::tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set x1 [::tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set box [lindex $boxes 0]
  return [list $x0 [lindex $box 1] $x1 [lindex $box 3]]
}

proc plan_overlap {a b} {
  set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  if {$width <= 1e-6 || $height <= 1e-6} {
    return 0.0
  }
  return [expr {$width * $height}]
}

# placeable area of a box: the L core less the SRAM rows and their channels
proc plan_free_area {box blocked} {
  set area 0.0
  foreach core [plan_core_boxes [plan_outline]] {
    set area [expr {$area + [plan_overlap $box $core]}]
  }
  foreach obstacle $blocked {
    set area [expr {$area - [plan_overlap $box $obstacle]}]
  }
  return $area
}

# shares of the west edge for the token pins, lane 0 at the north, each by its share of the cell area
proc plan_stripes {lane_areas blocked} {
  set outline [plan_outline]
  set margin [dict get $outline margin]
  set width [dict get $outline width]
  set top [expr {[dict get $outline height] - $margin}]
  set row_height 0.27
  set total_area [::tcl::mathop::+ {*}$lane_areas]
  set free [plan_free_area [list 0 0 $width $top] $blocked]
  set boundaries [list $top]
  set y $top
  foreach area [lrange $lane_areas 0 end-1] {
    set share [expr {$free * $area / $total_area}]
    set taken 0.0
    while {$taken < $share && $y > $margin} {
      set taken [expr {$taken + [plan_free_area [list 0 [expr {$y - $row_height}] $width $y] $blocked]}]
      set y [expr {$y - $row_height}]
    }
    lappend boundaries $y
  }
  lappend boundaries $margin
  return $boundaries
}

# lane areas, each sized by its lane's share of the cell area. The unfenced placement of run r16
# put lane 3 around its SRAMs and candidate pins at the east end of the south band, lane 2 along
# the south edge west of it, lane 1 above lane 2 and in the bottom of the arm, and lane 0 in the
# top of the arm, so the areas are drawn that way rather than as stripes.
proc plan_lane_areas {lane_areas blocked} {
  set outline [plan_outline]
  dict with outline {}
  set band_top [expr {$notch_y - $margin}]
  set arm_east [expr {$notch_x - $margin}]
  set top [expr {$height - $margin}]
  set east [expr {$width - $margin}]
  set row_height 0.27
  set column_width 0.216
  set total_area [::tcl::mathop::+ {*}$lane_areas]
  set free [plan_free_area [list 0 0 $width $height] $blocked]
  foreach lane {0 1 2 3} {
    set share($lane) [expr {$free * [lindex $lane_areas $lane] / $total_area}]
  }

  set x3 $east
  set taken 0.0
  while {$taken < $share(3) && $x3 > $margin} {
    set taken [expr {$taken + [plan_free_area [list [expr {$x3 - $column_width}] $margin $x3 $band_top] $blocked]}]
    set x3 [expr {$x3 - $column_width}]
  }

  set y0 $top
  set taken 0.0
  while {$taken < $share(0) && $y0 > $band_top} {
    set taken [expr {$taken + [plan_free_area [list $margin [expr {$y0 - $row_height}] $arm_east $y0] $blocked]}]
    set y0 [expr {$y0 - $row_height}]
  }

  set y2 $margin
  set taken 0.0
  while {$taken < $share(2) && $y2 < $band_top} {
    set taken [expr {$taken + [plan_free_area [list $margin $y2 $x3 [expr {$y2 + $row_height}]] $blocked]}]
    set y2 [expr {$y2 + $row_height}]
  }

  return [dict create \
    0 [list [list $margin $y0 $arm_east $top]] \
    1 [list [list $margin $band_top $arm_east $y0] [list $margin $y2 $x3 $band_top]] \
    2 [list [list $margin $margin $x3 $y2]] \
    3 [list [list $x3 $margin $east $band_top]]]
}

# the register block's cells serve the AHB pins under row B and the write ports of the price
# SRAMs in both rows, so its place is the south band from row A's channels to the east edge
proc plan_regs_area {outline slots} {
  dict with outline {}
  return [list [lindex [plan_row_box $slots a] 0] $margin [expr {$width - $margin}] [expr {$notch_y - $margin}]]
}

# owner of every standard cell: by hierarchical name, else by the nearest named cell along its nets
proc plan_owners {} {
  set block [ord::get_db_block]
  set owners [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set owner [plan_owner [$inst getName]]
    if {$owner != ""} {
      dict set owners [$inst getName] $owner
      lappend queue $inst
    }
  }
  # clock, reset, scan enable and other wide nets would join every lane, so they carry no
  # ownership, and every net is followed once
  set fanout_limit 40
  set seen [dict create]
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      set owner [dict get $owners [$inst getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        if {[$net isSpecial] || [$net getSigType] != "SIGNAL" || [$net getITermCount] > $fanout_limit} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set name [$neighbour getName]
          if {[dict exists $owners $name] || [[$neighbour getMaster] isBlock]} {
            continue
          }
          dict set owners $name $owner
          lappend next $neighbour
        }
      }
    }
    set queue $next
  }
  return $owners
}

# standard cell area of each owner: lanes 0 to 3, then regs, then top-level cells
proc plan_owner_areas {owners} {
  set areas [dict create 0 0.0 1 0.0 2 0.0 3 0.0 regs 0.0 top 0.0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set owner top
    if {[dict exists $owners [$inst getName]]} {
      set owner [dict get $owners [$inst getName]]
    }
    dict set areas $owner [expr {[dict get $areas $owner] + [$master getArea] / double($dbu * $dbu)}]
  }
  return $areas
}

# channels in front of the SRAM pin edges in database units, and the blockage over each
proc plan_channels {} {
  set channels {}
  foreach slot [plan_sram_slots [plan_outline]] {
    set box [lmap value [dict get $slot channel] {plan_dbu $value}]
    set found {}
    foreach blockage [[ord::get_db_block] getBlockages] {
      set bbox [$blockage getBBox]
      if {[$bbox yMin] == [lindex $box 1] && [$bbox yMax] == [lindex $box 3] &&
          [$bbox xMin] >= [lindex $box 0] && [$bbox xMax] <= [lindex $box 2]} {
        lappend found $blockage
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 803 "Found [llength $found] blockages over the SRAM channel at ($box), expected one."
    }
    lappend channels [list $box [lindex $found 0]]
  }
  return $channels
}

# part of a channel between the end caps of its row segments, which must stay inside placeable rows
proc plan_channel_hard_box {box} {
  lassign $box x0 y0 x1 y1
  set middle [expr {($x0 + $x1) / 2}]
  set left $x0
  set right $x1
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] != "CORE_WELLTAP"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} {
      continue
    }
    if {[$cell xMin] < $middle} {
      set left [expr {max($left, [$cell xMax])}]
    } else {
      set right [expr {min($right, [$cell xMin])}]
    }
  }
  return [list $left $y0 $right $y1]
}

# replace each channel blockage by a soft one over the whole channel or a hard one between its end caps
proc plan_set_channel_blockages {soft} {
  set block [ord::get_db_block]
  foreach channel [plan_channels] {
    lassign $channel box blockage
    odb::dbBlockage_destroy $blockage
    if {$soft} {
      [odb::dbBlockage_create $block {*}$box] setSoft
    } else {
      odb::dbBlockage_create $block {*}[plan_channel_hard_box $box]
    }
  }
}
