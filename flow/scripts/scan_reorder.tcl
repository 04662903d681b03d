# reorder each scan chain once the clock tree is built
# A chain keeps the flops that the stitch after global placement gave it. Its
# flops are grouped by the net at their clock pin, one leaf of the tree; the
# groups follow one another from the latest clock arrival to the earliest, and
# each group is walked from the flop nearest to the end of the group before.
# A shift path then ends on a flop clocked no later than the one that launched
# it, save for the skew inside one leaf, so shift needs few hold buffers. The
# arrival is read with the SDC of the built tree and placement parasitics,
# which the caller sets up. A synchronizer's second stage stays right behind
# its first stage, so no chain ends on a first stage.
source [file join [file dirname [info script]] scan_lib.tcl]

proc scan_reorder {} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set first_stage_pattern {*first_stage*}
  set port_buffer BUFx2_ASAP7_75t_L
  set chain_file $::env(REPORTS_DIR)/scan_chains.txt
  if { ![file exists $chain_file] } {
    utl::error FLW 941 "no scan chain list $chain_file from placement"
  }
  set chains [dict create]
  set id ""
  set handle [open $chain_file r]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^chain (\d+)$} $line -> id] } {
      dict set chains $id {}
    } elseif { $id != "" && $line != "" } {
      dict lappend chains $id $line
    } else {
      utl::error FLW 942 "unreadable line in $chain_file: '$line'"
    }
  }
  close $handle
  if { [dict size $chains] != 8 } {
    utl::error FLW 943 "$chain_file lists [dict size $chains] chains, not 8"
  }

  set report {}
  set total_before 0
  set total_after 0
  foreach id [lsort -integer [dict keys $chains]] {
    set names [dict get $chains $id]
    set insts {}
    foreach name $names {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        utl::error FLW 944 "scan flop $name of chain $id is gone"
      }
      lappend insts $inst
    }
    # what the chain starts from, and its wire before
    set input [[[lindex $insts 0] findITerm SI] getNet]
    if { $input == "NULL" } {
      utl::error FLW 945 "chain $id starts with an unconnected SI"
    }
    set before 0
    set last {}
    foreach inst $insts {
      set center [scan_center $inst]
      if { [llength $last] } {
        incr before [expr {abs([lindex $center 0] - [lindex $last 0]) + abs([lindex $center 1] - [lindex $last 1])}]
      }
      set last $center
    }
    # units: a flop, or a synchronizer's two stages; keyed by the first flop's leaf
    set groups [dict create]
    set arrival_sum [dict create]
    for {set index 0} {$index < [llength $insts]} {incr index} {
      set inst [lindex $insts $index]
      set unit [list $inst]
      if { [string match $first_stage_pattern [$inst getName]] } {
        set second [scan_second_stage $inst]
        if { [lindex $insts $index+1] != $second } {
          utl::error FLW 946 "[$inst getName] is not followed by its second stage in chain $id"
        }
        lappend unit $second
        incr index
      }
      set clock_net [[$inst findITerm CLK] getNet]
      set pin [get_pins [$inst getName]/CLK]
      set arrival [get_property $pin arrival_max_rise]
      if { ![string is double -strict $arrival] } {
        utl::error FLW 947 "no clock arrival at [$inst getName]/CLK"
      }
      set key [$clock_net getName]
      dict lappend groups $key [list {*}[scan_center $inst] $unit]
      if { ![dict exists $arrival_sum $key] } {
        dict set arrival_sum $key 0.0
      }
      dict set arrival_sum $key [expr {[dict get $arrival_sum $key] + $arrival}]
    }
    set keyed {}
    dict for {key units} $groups {
      lappend keyed [list $key [expr {[dict get $arrival_sum $key] / [llength $units]}]]
    }
    # latest leaf first; inside a leaf, nearest neighbour from where the chain stands
    set order {}
    lassign [scan_center [lindex $insts 0]] at_x at_y
    foreach entry [lsort -real -decreasing -index 1 $keyed] {
      set left [dict get $groups [lindex $entry 0]]
      while { [llength $left] } {
        set best 0
        set best_distance -1
        for {set k 0} {$k < [llength $left]} {incr k} {
          lassign [lindex $left $k] x y
          set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
          if { $best_distance < 0 || $distance < $best_distance } {
            set best $k
            set best_distance $distance
          }
        }
        lassign [lindex $left $best] at_x at_y unit
        lappend order {*}$unit
        set left [lreplace $left $best $best]
      }
    }
    if { [llength $order] != [llength $insts] } {
      utl::error FLW 948 "chain $id has [llength $order] flops after the reorder, not [llength $insts]"
    }
    # rewire: take every SI off, chain again, drive scan_out, sweep what drove nothing
    set old_nets {}
    foreach inst $insts {
      set si [$inst findITerm SI]
      set net [$si getNet]
      if { $net != "NULL" } {
        lappend old_nets [$net getName]
        $si disconnect
      }
    }
    set previous $input
    set after 0
    set last {}
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $block $inst]
      set center [scan_center $inst]
      if { [llength $last] } {
        incr after [expr {abs([lindex $center 0] - [lindex $last 0]) + abs([lindex $center 1] - [lindex $last 1])}]
      }
      set last $center
    }
    scan_drive_port $block [$block findBTerm "scan_out\[$id\]"] $previous $port_buffer scan_out_$id
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if { $net != "NULL" } {
        scan_remove_dangling $net
      }
    }
    utl::info FLW 949 [format "scan chain %d: %d flops in %d clock leaves, %.0f um between flops (%.0f before)" \
      $id [llength $order] [dict size $groups] [expr {double($after) / $microns}] [expr {double($before) / $microns}]]
    incr total_before $before
    incr total_after $after
    lappend report "chain $id" {*}[lmap inst $order { $inst getName }]
  }
  utl::info FLW 950 [format "scan chains: %.0f um between flops after the reorder, %.0f before" \
    [expr {double($total_after) / $microns}] [expr {double($total_before) / $microns}]]
  set file [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
  puts $file [join $report "\n"]
  close $file
}
