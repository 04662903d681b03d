# register regrouping across clock leaves
# The tree builder clusters the few registers behind a clock gate over the whole
# area that they span, so a leaf buffer can stand far from most of its registers
# while a sibling leaf of the same gate, at the same depth, stands beside them. In
# r17 two such leaves behind lane 2's emitter gate drove registers 50 to 90 um
# away, and their clock slew reached 106 ps at TT against 60 ps. Here each
# register moves to the nearest leaf of its own group (same root net, same depth)
# when that leaf is more than LZP_CLOCK_LEAF_GAIN um nearer than its own, so the
# depth and the buffers on the way stay as they were. A leaf buffer whose registers
# still lie more than LZP_CLOCK_LEAF_REACH um away then moves to their middle.

proc clock_leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# the net above a chain of tree buffers, and the number of buffers on the way
proc clock_leaf_root {net} {
  set depth 0
  while { 1 } {
    set driver [clock_leaf_driver $net]
    if { $driver == "" } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]] } {
      break
    }
    set input [[$inst findITerm A] getNet]
    if { $input == "NULL" } {
      break
    }
    set net $input
    incr depth
  }
  return [list $net $depth]
}

proc clock_leaf_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_leaf_regroup {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set gain [expr {$::env(LZP_CLOCK_LEAF_GAIN) * $units}]

  # leaves: clock nets driven by a tree buffer that clock at least one flop
  set groups [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver [clock_leaf_driver $net]
    if { $driver == "" } {
      continue
    }
    set buffer [$driver getInst]
    if { ![regexp {^(BUF|CKBUF)} [[$buffer getMaster] getName]] } {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] == "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]] } {
        incr flops
      }
    }
    if { $flops == 0 } {
      continue
    }
    lassign [clock_leaf_root $net] root depth
    dict lappend groups [list [$root getName] $depth] [list $net $buffer {*}[clock_leaf_center $buffer] [$net getName]]
  }

  set moved 0
  set removed [dict create]
  dict for {key leaves} $groups {
    if { [llength $leaves] < 2 } {
      continue
    }
    lassign $key root_name depth
    set worst_before 0
    set worst_after 0
    set group_moved 0
    foreach leaf $leaves {
      lassign $leaf net buffer bx by
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] != "CLK" || ![string match *DF* [[$inst getMaster] getName]] } {
          continue
        }
        lassign [clock_leaf_center $inst] sx sy
        set own [expr {abs($sx - $bx) + abs($sy - $by)}]
        set worst_before [expr {max($worst_before, $own)}]
        set best ""
        set best_distance $own
        foreach other $leaves {
          lassign $other other_net other_buffer ox oy
          set distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
          if { $distance < $best_distance } {
            set best $other_net
            set best_distance $distance
          }
        }
        if { $best != "" && $own - $best_distance > $gain } {
          $iterm disconnect
          $iterm connect $best
          incr group_moved
          set worst_after [expr {max($worst_after, $best_distance)}]
        } else {
          set worst_after [expr {max($worst_after, $own)}]
        }
      }
    }
    if { $group_moved > 0 } {
      utl::info FLW 941 [format "%s depth %d: %d registers moved to a nearer leaf, farthest register from its leaf buffer %.1f um, was %.1f um" \
        $root_name $depth $group_moved [expr {double($worst_after) / $units}] [expr {double($worst_before) / $units}]]
    }
    incr moved $group_moved

    # a leaf buffer left with no load is removed with its net
    foreach leaf $leaves {
      lassign $leaf net buffer bx by name
      if { [llength [$net getITerms]] == 1 } {
        utl::info FLW 942 "leaf buffer [$buffer getName] has no load left and is removed"
        dict set removed $name 1
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
    }
  }
  utl::info FLW 943 "$moved registers moved to a nearer clock leaf of their group"

  # a leaf buffer whose registers still lie far from it moves to the middle of their
  # box, which halves the longest leaf wire and leaves a single pin load on the longer
  # wire above it; the detailed placement after repair legalizes it
  set reach [expr {$::env(LZP_CLOCK_LEAF_REACH) * $units}]
  set centred 0
  dict for {key leaves} $groups {
    foreach leaf $leaves {
      lassign $leaf net buffer bx by name
      if { [dict exists $removed $name] } {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        lassign [clock_leaf_center [$iterm getInst]] sx sy
        lappend xs $sx
        lappend ys $sy
      }
      if { $xs == {} } {
        continue
      }
      set farthest 0
      foreach sx $xs sy $ys {
        set farthest [expr {max($farthest, abs($sx - $bx) + abs($sy - $by))}]
      }
      if { $farthest <= $reach } {
        continue
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set cx [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
      set cy [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
      set farthest_after 0
      foreach sx $xs sy $ys {
        set farthest_after [expr {max($farthest_after, abs($sx - $cx) + abs($sy - $cy))}]
      }
      if { $farthest_after >= $farthest } {
        continue
      }
      set master [$buffer getMaster]
      $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      incr centred
      utl::info FLW 944 [format "leaf buffer %s moved to the middle of its %d registers, farthest register %.1f um, was %.1f um" \
        [$buffer getName] [llength $xs] [expr {double($farthest_after) / $units}] [expr {double($farthest) / $units}]]
    }
  }
  utl::info FLW 945 "$centred leaf buffers moved to the middle of their registers"
}
