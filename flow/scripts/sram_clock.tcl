# SRAM clock pins and the clock tree
# The tree builder puts macro clock pins on a macro tree of their own, balanced
# against the registers only coarsely, with delay buffers. Before the tree,
# sram_clock_release takes every SRAM clock pin off its net; after it,
# sram_clock_attach gives each SRAM a leaf buffer of its own, driven from the
# branch of the nearest ungated register leaf LZP_SRAM_CLOCK_LEVELS_UP buffers
# above that leaf's buffer. Both run in the one session of the tree step.
# As a sibling of the leaf buffer, the SRAM's own buffer drives two macro clock
# pins and the channel's wire, so the SRAM was clocked 25 ps after the register
# mean at FF and 11 to 70 ps after the registers that launch its inputs (r14). One
# level up, its mean came within 7 ps of the ungated registers' (trial on r14's
# placement, placement estimate).

proc sram_clock_release {} {
  set block [ord::get_db_block]
  set ::lzp_sram_clocks {}
  foreach inst [$block getInsts] {
    if { ![string match fakeregfile* [[$inst getMaster] getName]] } {
      continue
    }
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if { $net == "NULL" } {
        utl::error FLW 931 "[$inst getName]/$pin has no clock net"
      }
      lassign [sram_clock_root $net] port gated
      if { $port == "" || $gated } {
        utl::error FLW 937 "[$inst getName]/$pin is not clocked straight from a clock port"
      }
      lappend ::lzp_sram_clocks [list [$inst getName] $pin $port]
      $iterm disconnect
    }
  }
  if { [llength $::lzp_sram_clocks] != 16 } {
    utl::error FLW 932 "found [llength $::lzp_sram_clocks] SRAM clock pins, not 16"
  }
  utl::info FLW 933 "[llength $::lzp_sram_clocks] SRAM clock pins taken off the clock net before the tree"
}

# the clock port behind a net, and whether a clock gate lies on the way
proc sram_clock_root {net} {
  set gated 0
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gated]
}

# the net that feeds a leaf's branch the given number of buffers above the leaf buffer,
# or NULL where a clock gate or the root comes first
proc sram_clock_source {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return "NULL"
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]] } {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return "NULL"
    }
  }
  return $net
}

proc sram_clock_attach {} {
  if { ![info exists ::lzp_sram_clocks] } {
    utl::error FLW 934 "the SRAM clock pins were not released before the tree"
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # leaves: nets driven by a buffer that clock flops directly, ungated, from the port
  set leaves {}
  foreach net [$block getNets] {
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [[$iterm getMTerm] getName] == "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]] } {
        incr flops
      }
    }
    if { $driver == "" || $flops == 0 } {
      continue
    }
    set buffer [$driver getInst]
    if { ![string match BUF* [[$buffer getMaster] getName]] } {
      continue
    }
    lassign [sram_clock_root $net] port gated
    if { $gated } {
      continue
    }
    set parent [[$buffer findITerm A] getNet]
    if { $parent == "NULL" } {
      continue
    }
    set source [sram_clock_source $parent $::env(LZP_SRAM_CLOCK_LEVELS_UP)]
    if { $source == "NULL" } {
      continue
    }
    lassign [$buffer getLocation] x y
    lappend leaves [list $buffer $parent $port $x $y $source]
  }

  # SRAM clock pins by instance
  set pins [dict create]
  foreach entry $::lzp_sram_clocks {
    lassign $entry inst_name pin port
    dict lappend pins [list $inst_name $port] $pin
  }

  # each SRAM gets a leaf buffer of its own beside its clock pins, driven by the net that
  # drives the nearest leaf buffer of its clock. It is then one buffer below the same
  # branch as the registers around it. Hanging the SRAM on a register leaf instead (runs
  # r06 to r11) added up to 62 um of wire and two macro pins to that leaf, whose slew
  # then reached 162 ps against 60 ps at TT (r11, a lane 0 packer leaf).
  set taken [dict create]
  dict for {key pin_names} $pins {
    lassign $key inst_name port
    set inst [$block findInst $inst_name]
    set px 0
    set py 0
    foreach pin $pin_names {
      set box [[$inst findITerm $pin] getBBox]
      set px [expr {$px + ([$box xMin] + [$box xMax]) / 2}]
      set py [expr {$py + ([$box yMin] + [$box yMax]) / 2}]
    }
    set px [expr {$px / [llength $pin_names]}]
    set py [expr {$py / [llength $pin_names]}]

    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf buffer parent leaf_port x y
      if { $leaf_port != $port } {
        continue
      }
      # one SRAM on a branch at most: in a trial with no such rule, four SRAMs on one branch
      # raised the slew at its leaf buffers to 102 ps at SS
      if { [dict exists $taken [$parent getName]] } {
        continue
      }
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if { $best == "" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    if { $best == "" } {
      utl::error FLW 935 "no ungated leaf of the $port tree for $inst_name"
    }
    lassign $best leaf_buffer parent leaf_port x y source
    dict set taken [$parent getName] $inst_name

    # the leaf buffer's own cell, since the two clock pins load it with 50 fF (a BUFx4 in
    # a trial gave 165 ps of slew at SS, the leaf cell 47 ps)
    set master [$leaf_buffer getMaster]
    set name "sram_clock_buffer_[regsub -all {[^A-Za-z0-9]} $inst_name _]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK

    # the channel in front of the pins has no rows, so the buffer goes to the channel's
    # mouth nearer the pins; the legalization after repair moves it to a free site there
    set sram_box [$inst getBBox]
    set bx [expr {[$sram_box xMin] - [$master getWidth] - $units}]
    if { $py - [$sram_box yMin] < [$sram_box yMax] - $py } {
      set by [expr {[$sram_box yMin] - [$master getHeight] - $units}]
    } else {
      set by [expr {[$sram_box yMax] + $units}]
    }
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach pin $pin_names {
      [$inst findITerm $pin] connect $net
    }
    utl::info FLW 936 [format "%s clocked by %s (%s) from net %s, near leaf buffer %s, %.1f um from its pins" \
      $inst_name $name [$master getName] [$source getName] [$leaf_buffer getName] [expr {double($best_distance) / $units}]]
  }
}

# extra hold margin at the SRAM inputs during repair
# The SRAM clock pins get a hold uncertainty of LZP_SRAM_HOLD_UNCERTAINTY in place of the
# constraints' own while the flow repairs, and lose it again before the stage writes its
# constraints, so that no later stage and no view inherits it.
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match fakeregfile* [[$inst getMaster] getName]] } {
      lappend pins [get_pins [$inst getName]/rclk] [get_pins [$inst getName]/wclk]
    }
  }
  if { [llength $pins] != 16 } {
    utl::error FLW 938 "found [llength $pins] SRAM clock pins, not 16"
  }
  return $pins
}

proc sram_hold_margin_set {} {
  set_clock_uncertainty -hold $::env(LZP_SRAM_HOLD_UNCERTAINTY) [sram_clock_pins]
  utl::info FLW 939 "SRAM clock pins repaired with $::env(LZP_SRAM_HOLD_UNCERTAINTY) ps of hold uncertainty"
}

proc sram_hold_margin_clear {} {
  unset_clock_uncertainty -hold [sram_clock_pins]
}
