source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and SRAM area, with the flops counted at the size of their scan twins
set cell_area 0.0
set macro_area 0.0
set flop_growth 0.0
set scan_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^SDFHx[0-9]+_ASAP7_75t_(.*)$} [$master getName] -> vt]} {
      if {![dict exists $scan_masters $vt] || [$master getArea] < [dict get $scan_masters $vt]} {
        dict set scan_masters $vt [$master getArea]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF.*_ASAP7_75t_(.*)$} [$master getName] -> vt] && [dict exists $scan_masters $vt]} {
    set flop_growth [expr {$flop_growth + [dict get $scan_masters $vt] / double($dbu * $dbu) - $area}]
  }
}
set cell_area [expr {$cell_area + $flop_growth}]

# L outline: a box of twice its height with the north-east corner notched
set utilization $::env(LZP_UTILIZATION)
set notch_width $::env(LZP_NOTCH_WIDTH)
set notch_height $::env(LZP_NOTCH_HEIGHT)
set margin $::env(LZP_CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set row_height 0.27
set site_width 0.054

# core of the L: 2 (H - m)(H - 2m) - 2 notch_width notch_height H^2 = target
set a [expr {2.0 - 2.0 * $notch_width * $notch_height}]
set b [expr {-6.0 * $margin}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
set width [expr {2.0 * $height}]
set notch_x [expr {round((1.0 - $notch_width) * $width / (4 * $site_width)) * 4 * $site_width}]

# row A stands on the notch's inner corner, so the corner less the margin must lie on the 2.16 um
# grid of rows and M4 tracks that an SRAM's bottom needs
set sram_y_step 2.16
set notch_y [expr {$margin + round(((1.0 - $notch_height) * $height - $margin) / $sram_y_step) * $sram_y_step}]

set die_polygon [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core_polygon [list $margin $margin [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

plan_set_property lzp_notch_x $notch_x
plan_set_property lzp_notch_y $notch_y

set core_area [expr {2.0 * ($height - $margin) * ($height - 2 * $margin) - $width * $height * $notch_width * $notch_height}]
utl::info FLW 810 [format "L outline: box %.2f x %.2f um, notch from (%.2f, %.2f), core %.0f um2" \
  $width $height $notch_x $notch_y $core_area]
utl::info FLW 811 [format "cell area %.0f um2 (scan flops %.0f um2 more), SRAM area %.0f um2, utilization %.1f%%" \
  $cell_area $flop_growth $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# the notch belongs to the match finder, so nothing of this block may route there
# M1 to M3 keep 0.3 um back from the notch edges, so the candidate pins (M4 and M5) are
# reached on their own layers or from above. With the guard on every layer, r12's router
# left an M2 jog at one pin past the notch edge, 13 nm from the obstruction.
set guard 0.2
set low_guard -0.3
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] == "ROUTING"} {
    set offset [expr {[$layer getRoutingLevel] <= 3 ? $low_guard : $guard}]
    odb::dbObstruction_create $block $layer \
      [plan_dbu [expr {$notch_x + $offset}]] [plan_dbu [expr {$notch_y + $offset}]] \
      [plan_dbu $width] [plan_dbu $height]
  }
}

# pins found by name
proc pins_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc lane_pins {prefix lane} {
  concat [pins_matching "^${prefix}${lane}_valid\$"] [pins_matching "^${prefix}${lane}_ready\$"] \
    [pins_matching "^${prefix}${lane}_data\\\[\[0-9\]+\\\]\$"]
}

set ::placed {}

# pins spread evenly from one point to another along a die edge, on the layer's tracks, reaching inward
# odb places them because place_pin snaps to the bounding box, not to the notch edges
proc spread_pins {names layer_name x0 y0 x1 y1 inward} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set count [llength $names]
  if {$count == 0} {
    utl::error FLW 812 "No pins to place between ($x0, $y0) and ($x1, $y1)."
  }
  set half_width [expr {[$layer getWidth] / 2}]
  set length [plan_dbu 0.192]
  for {set i 0} {$i < $count} {incr i} {
    set fraction [expr {($i + 0.5) / $count}]
    set x [plan_dbu [expr {$x0 + ($x1 - $x0) * $fraction}]]
    set y [plan_dbu [expr {$y0 + ($y1 - $y0) * $fraction}]]
    set bterm [$block findBTerm [lindex $names $i]]
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    if {$y0 == $y1} {
      set x [nearest_track [$grid getGridX] $x]
      odb::dbBox_create $pin $layer [expr {$x - $half_width}] [expr {min($y, $y + $inward * $length)}] \
        [expr {$x + $half_width}] [expr {max($y, $y + $inward * $length)}]
    } else {
      set y [nearest_track [$grid getGridY] $y]
      odb::dbBox_create $pin $layer [expr {min($x, $x + $inward * $length)}] [expr {$y - $half_width}] \
        [expr {max($x, $x + $inward * $length)}] [expr {$y + $half_width}]
    }
    $pin setPlacementStatus FIRM
    lappend ::placed [lindex $names $i]
  }
}

proc nearest_track {tracks value} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $value) < abs($best - $value)} {
      set best $track
    }
  }
  return $best
}

# each lane's token pins take a share of the west edge by its cell area
set outline [plan_outline]
set slots [plan_sram_slots $outline]
set areas [plan_owner_areas [plan_owners]]
set blocked [list [plan_row_box $slots a] [plan_row_box $slots b]]
set lane_areas [lmap lane {0 1 2 3} {dict get $areas $lane}]
set stripes [plan_stripes $lane_areas $blocked]
set pin_inset 1.0

# token links on the west edge, lane 0 to the north
for {set lane 0} {$lane < 4} {incr lane} {
  set y_top [expr {[lindex $stripes $lane] - $pin_inset}]
  set y_bottom [expr {[lindex $stripes [expr {$lane + 1}]] + $pin_inset}]
  spread_pins [lane_pins tok $lane] M4 0 $y_top 0 $y_bottom 1
}

# candidate links on the notch edges: lanes 0 and 1 on its west edge, lanes 2 and 3 on its south edge
set middle [expr {($notch_y + $height) / 2.0}]
spread_pins [lane_pins cand 0] M4 $notch_x [expr {$height - $pin_inset}] $notch_x $middle -1
spread_pins [lane_pins cand 1] M4 $notch_x $middle $notch_x [expr {$notch_y + $pin_inset}] -1
set row_b [plan_row_box $slots b]
set south_end [expr {[lindex $row_b 0] - $pin_inset}]
set south_middle [expr {($notch_x + $south_end) / 2.0}]
spread_pins [lane_pins cand 2] M5 [expr {$notch_x + $pin_inset}] $notch_y $south_middle $notch_y -1
spread_pins [lane_pins cand 3] M5 $south_middle $notch_y $south_end $notch_y -1

# AHB under row B, clocks, resets and scan west of it, all on the south edge
set ahb [concat [pins_matching {^hsel$}] [pins_matching {^htrans}] [pins_matching {^hwrite$}] \
  [pins_matching {^hsize}] [pins_matching {^hready$}] [pins_matching {^haddr}] [pins_matching {^hwdata}] \
  [pins_matching {^hreadyout$}] [pins_matching {^hresp$}] [pins_matching {^hrdata}]]
spread_pins $ahb M5 [lindex $row_b 0] 0 [expr {$width - $margin - $pin_inset}] 0 1
set control [concat [pins_matching {^scan_in}] [pins_matching {^scan_en$}] [pins_matching {^test_mode$}] \
  [pins_matching {^scan_out}] [pins_matching {^rst_n$}] [pins_matching {^clk$}] \
  [pins_matching {^hresetn$}] [pins_matching {^hclk$}]]
set control_pitch 0.8
set control_end [expr {[lindex $row_b 0] - $pin_inset}]
spread_pins $control M5 [expr {$control_end - $control_pitch * [llength $control]}] 0 $control_end 0 1

# every port must have been placed by one of the rules above
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $::placed [$bterm getName]] < 0} {
    utl::error FLW 813 "Port [$bterm getName] has no place in the floorplan."
  }
}
