# incremental detailed route of a given set of nets on a routed database, with the repair
# round's procedures of flow/scripts/eco_nets.tcl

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

  set patches [eco_wire_patches $results/eco_hold.def]
  lassign [eco_hold_nets $changed $patches] held held_patches
  puts $route_file [join [list held [llength $held] $held_patches] \t]
  utl::info FLW 901 "[llength $held] other nets held as special nets, with $held_patches patches"
  set saved_guides [eco_guides_aside $changed]

  # the passes go on above the repair round's limit of 100 markers (after pass 0 of the first
  # trial on release 1.1's layout: 634, from pin access of new cells among fixed wires)
  set start [clock milliseconds]
  detailed_route {*}[eco_router_args $::env(REPORTS_DIR)/5_eco_function_drc.rpt $results/eco_function_maze.log]
  lassign [eco_router_passes $pass_limit $route_file] pass markers
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts $route_file [join [list router $seconds $pass $markers] \t]
  utl::info FLW 903 "router: $seconds s, passes 0 to $pass, $markers markers"

  eco_release_nets $held
  dict for {net_name guides} $saved_guides {
    eco_restore_guides [$block findNet $net_name] $guides
  }
  return $markers
}
