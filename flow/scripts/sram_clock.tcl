# SRAM clock pins and the clock tree
# The tree builder puts macro clock pins on a macro tree of their own, balanced
# against the registers only coarsely, with delay buffers. Before the tree,
# sram_clock_release takes every SRAM clock pin off its net; after it,
# sram_clock_attach hangs each SRAM on the ungated leaf of the register tree
# whose buffer lies nearest to its clock pins (one SRAM to a leaf), so that the SRAM is clocked
# like the registers around it. Both run in the one session of the tree step.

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

proc sram_clock_attach {} {
  if { ![info exists ::lzp_sram_clocks] } {
    utl::error FLW 934 "the SRAM clock pins were not released before the tree"
  }
  set block [ord::get_db_block]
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
    if { ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [sram_clock_root $net] port gated
    if { $gated } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $port $x $y]
  }
  set taken [dict create]
  foreach entry $::lzp_sram_clocks {
    lassign $entry inst_name pin port
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_port x y
      if { $leaf_port != $port } {
        continue
      }
      # one SRAM on a leaf at most, so that no leaf's slew grows by more than two pins
      if { [dict exists $taken [$net getName]] && [dict get $taken [$net getName]] != $inst_name } {
        continue
      }
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if { $best == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best == "" } {
      utl::error FLW 935 "no ungated leaf of the $port tree for $inst_name/$pin"
    }
    $iterm connect $best
    dict set taken [$best getName] $inst_name
    utl::info FLW 936 [format "%s/%s on %s, %.1f um from its buffer" $inst_name $pin [$best getName] \
      [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
}
