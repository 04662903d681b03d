# procedures shared by the scan stitch after global placement and the reorder after the tree
# (scan_stitch.tcl, scan_reorder.tcl)

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc scan_clock_port {net cache_name} {
  upvar 1 $cache_name cache
  set visited {}
  while { $net != "NULL" } {
    if { [dict exists $cache $net] } {
      set port [dict get $cache $net]
      break
    }
    lappend visited $net
    set port ""
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    if { $port != "" } {
      break
    }
    set driver [scan_driver $net]
    if { $driver == "" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  foreach seen $visited {
    dict set cache $seen $port
  }
  return $port
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc scan_second_stage {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDF* $master] && $pin == "SI" } {
        # the chain itself, once stitched
        continue
      } elseif { [string match SDF* $master] && $pin == "D" } {
        lappend found $load
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        utl::error FLW 911 "synchronizer stage [$inst getName] also drives [$load getName]"
      }
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 912 "synchronizer stage [$inst getName] drives [llength $found] flops, not one"
  }
  return [lindex $found 0]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# U-shaped order over a group of units {x y flops}: up the west half in bands,
# then down the east half, so the chain starts and ends at the south edge
proc scan_u_order {units band} {
  set units [lsort -integer -index 0 $units]
  set half [expr {([llength $units] + 1) / 2}]
  set order {}
  foreach side {west east} part [list [lrange $units 0 $half-1] [lrange $units $half end]] {
    set rows [dict create]
    foreach unit $part {
      dict lappend rows [expr {[lindex $unit 1] / $band}] $unit
    }
    set keys [lsort -integer [dict keys $rows]]
    if { $side == "east" } {
      set keys [lreverse $keys]
    }
    set reverse 0
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if { $reverse } {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set reverse [expr {!$reverse}]
    }
  }
  return $order
}

# buffer for a group of loads, placed at their centre
proc scan_buffer {block master name loads input} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [scan_center [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set net [odb::dbNet_create $block $name]
  foreach iterm $loads {
    if { [$iterm getNet] != "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

proc scan_port_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# remove what drove a port before: buffers and tie cells left without loads
proc scan_remove_dangling {net} {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    set driver [scan_driver $net]
    set next "NULL"
    if { $driver != "" } {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp {^(BUF|TIE)} $master] } {
        return
      }
      if { [string match BUF* $master] } {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_drive_port {block bterm from buffer_master name} {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set driver [scan_driver $net]
  if { $driver != "" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $from
    scan_remove_dangling $old
    return
  }
  if { $driver != "" } {
    set old [$driver getInst]
    $driver disconnect
    if { [string match TIE* [[$old getMaster] getName]] } {
      odb::dbInst_destroy $old
    }
  }
  set master [[ord::get_db] findMaster $buffer_master]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
