# incremental detailed route of a given set of nets on a routed database, the method of the
# repair round's buffer step (flow/scripts/eco_route.tcl): every other net is held as a special
# net with its wires copied as special wires, which the router reads as fixed shapes

proc lzp_hold_wire {net patches} {
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
    }
  }
  foreach patch $patches {
    lassign $patch layer_name x0 y0 x1 y1
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer_name] $x0 $y0 $x1 $y1 COREWIRE
  }
  $net setSpecial
  return $swire
}

proc lzp_restore_guides {net guides} {
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
}

# guides over every gcell that a net's cell pins touch, on the pin layer and M2: the router's
# access point of a pin that straddles a gcell edge can lie outside the global route's gcell,
# and a pin so left uncovered (DRT-0215) leaves the guides unconnected (DRT-0218)
proc lzp_pin_guides {net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set grid_x [lsort -integer [$grid getGridX]]
  set grid_y [lsort -integer [$grid getGridY]]
  set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  set m1 [$tech findLayer M1]
  set m2 [$tech findLayer M2]
  set guides {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [lindex $grid_x [lsearch -bisect -integer $grid_x [$box xMin]]]
    set y0 [lindex $grid_y [lsearch -bisect -integer $grid_y [$box yMin]]]
    set x1 [expr {[lindex $grid_x [lsearch -bisect -integer $grid_x [$box xMax]]] + $step_x}]
    set y1 [expr {[lindex $grid_y [lsearch -bisect -integer $grid_y [$box yMax]]] + $step_y}]
    lappend guides [list $m1 $m2 $x0 $y0 $x1 $y1 0] [list $m2 $m2 $x0 $y0 $x1 $y1 0]
  }
  return $guides
}

# nets whose wires on M2, or vias to it, cross the given cells' boxes widened by margin (DBU):
# a cell with metal on M2 (the scan flop's pins and obstruction) placed under such a wire shorts it
proc lzp_nets_over_cells {insts margin} {
  set block [ord::get_db_block]
  set tile [expr {5 * [$block getDbUnitsPerMicron]}]
  set boxes [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set cell_box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $cell_box x0 y0 x1 y1
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
      for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
        dict lappend boxes $tx,$ty $cell_box
      }
    }
  }
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {"M2" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
            continue
          }
        } elseif {[[$shape getTechLayer] getName] ne "M2"} {
          continue
        }
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        for {set tx [expr {$sx0 / $tile}]} {!$hit && $tx <= $sx1 / $tile} {incr tx} {
          for {set ty [expr {$sy0 / $tile}]} {!$hit && $ty <= $sy1 / $tile} {incr ty} {
            if {![dict exists $boxes $tx,$ty]} {
              continue
            }
            foreach cell_box [dict get $boxes $tx,$ty] {
              lassign $cell_box x0 y0 x1 y1
              if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

# changed: dict of net name to reason, whose wires are already destroyed and whose guides the
# incremental global route has written; route_file: open channel for the route record
proc lzp_route_changed {changed route_file log_name pass_limit} {
  set block [ord::get_db_block]
  set results $::env(RESULTS_DIR)

  # wire patches are not reachable from Tcl and are read from a DEF
  set def_name $results/eco_hold.def
  write_def $def_name
  set patches [dict create]
  set in_nets 0
  foreach line [split [exec grep -E {^NETS |^END NETS|^    - | RECT \( } $def_name] \n] {
    if {[string match "NETS *" $line]} {
      set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
      set in_nets 0
    } elseif {$in_nets && [regexp {^    - (\S+)} $line -> name]} {
      set net_name $name
    } elseif {$in_nets && [regexp {(?:NEW|ROUTED) (\S+)(?: [A-Z]+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
        $line -> layer_name x y left bottom right top]} {
      dict lappend patches $net_name [list $layer_name [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] \
        [expr {$y + $top}]]
    }
  }
  file delete $def_name

  # hold every other net
  set held {}
  set held_patches 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} {
      continue
    }
    if {[llength [$net getSWires]] > 0} {
      error "net [$net getName] has special wires already"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      $net setSpecial
    } else {
      set net_patches [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}]
      incr held_patches [llength $net_patches]
      lzp_hold_wire $net $net_patches
      $wire detach
    }
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    lappend held [list $net $wire]
  }
  puts $route_file [join [list held [llength $held] $held_patches] \t]
  utl::info FLW 901 "[llength $held] other nets held as special nets, with $held_patches patches"

  # guides of the held nets are set aside, since with guides track assignment takes up every net
  set saved_guides [dict create]
  foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] && [llength [$net getGuides]] > 0} {
      set guides {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$guide isCongested]]
      }
      dict set saved_guides [$net getName] $guides
      $net clearGuides
    }
  }

  set router_args [list -output_drc $::env(REPORTS_DIR)/5_eco_function_drc.rpt -output_maze $results/eco_function_maze.log \
    -verbose 1 -single_step_dr]
  append_env_var router_args OR_SEED -or_seed 1
  append_env_var router_args OR_K -or_k 1
  append_env_var router_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var router_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var router_args DISABLE_VIA_GEN -disable_via_gen 0

  # pass 0 routes the changed nets, and the repair passes follow the router's own schedule from
  # its fourth row. Every other net is fixed, so a pass can rip up only changed nets, and it
  # goes on above the repair round's limit of 100 markers (after pass 0 of the first trial on
  # release 1.1's layout: 634, from pin access of new cells among fixed wires).
  set shape_cost 8
  set marker_cost 32
  set start [clock milliseconds]
  detailed_route {*}$router_args
  set pass 0
  drt::detailed_route_step_drt 7 0 3 $shape_cost 0 $shape_cost 0.95 3 1
  set markers [detailed_route_num_drvs]
  puts $route_file [join [list pass $pass $markers] \t]
  utl::info FLW 902 "router pass $pass: $markers markers"
  # the passes stop early once four in a row have not lowered the count: with every other net
  # fixed, a marker against a fixed wire stays (trial: 6 markers from pass 5 to pass 16)
  set best $markers
  set best_pass 0
  while {$markers > 0 && $pass < $pass_limit && $pass - $best_pass < 4} {
    incr pass
    set row [expr {($pass - 1) / 7}]
    drt::detailed_route_step_drt 7 [expr {-(($pass - 1) % 7)}] 8 [expr {$shape_cost << $row}] $marker_cost \
      [expr {($shape_cost << $row) * 2}] 0.95 0 0
    set markers [detailed_route_num_drvs]
    puts $route_file [join [list pass $pass $markers] \t]
    utl::info FLW 902 "router pass $pass: $markers markers"
    if {$markers < $best} {
      set best $markers
      set best_pass $pass
    }
  }
  drt::step_end
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts $route_file [join [list router $seconds $pass $markers] \t]
  utl::info FLW 903 "router: $seconds s, passes 0 to $pass, $markers markers"

  # give back the held nets and their guides
  foreach hold $held {
    lassign $hold net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
  dict for {net_name guides} $saved_guides {
    lzp_restore_guides [$block findNet $net_name] $guides
  }
  return $markers
}
