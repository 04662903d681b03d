# Nets of an ECO route on a routed database. The changed nets are routed while every other net
# is held as a special net, with its wires copied as special wires, which the router reads as
# fixed shapes. A tile that holds a regular net with wires costs the router as much as routing
# it, held nets cost nothing. The wire itself is detached during the call, because the router's
# write-back destroys the wires of special nets, and the held pins lose their preferred access
# points, on which the write-back crashes.

# an unchanged net routed again with the changed ones. Its access points and guides are cleared
# as well, because the incremental global route keeps the stored guides of a net whose pins have
# not moved, and those leave some of its pins uncovered (DRT-0215, DRT-0218).
proc eco_free_net {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
  grt::add_net_to_route $net
}

# wire patches are not reachable from Tcl and are read from a DEF
proc eco_wire_patches {def_name} {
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
  return $patches
}

proc eco_hold_wire {net patches} {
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

# every signal net outside changed, held: a list of each net with its detached wire, and the
# number of patches copied
proc eco_hold_nets {changed patches} {
  set held {}
  set held_patches 0
  foreach net [[ord::get_db_block] getNets] {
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
      eco_hold_wire $net $net_patches
      $wire detach
    }
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    lappend held [list $net $wire]
  }
  return [list $held $held_patches]
}

proc eco_release_nets {held} {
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
}

proc eco_net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  return $guides
}

# The held nets' guides are set aside for the router's call and given back afterwards, since
# with guides track assignment takes up every net (521,817 wires on r14).
proc eco_guides_aside {changed} {
  set saved [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $changed [$net getName]] && [llength [$net getGuides]] > 0} {
      dict set saved [$net getName] [eco_net_guides $net]
      $net clearGuides
    }
  }
  return $saved
}

proc eco_restore_guides {net guides} {
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
}

proc eco_router_args {drc_report maze_log} {
  set router_args [list -output_drc $drc_report -output_maze $maze_log -verbose 1 -single_step_dr]
  append_env_var router_args OR_SEED -or_seed 1
  append_env_var router_args OR_K -or_k 1
  append_env_var router_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var router_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var router_args DISABLE_VIA_GEN -disable_via_gen 0
  return $router_args
}

# The router is driven pass by pass after its set-up, since its own schedule visits every tile
# again in passes 1 and 2. Pass 0 routes the changed nets. The repair passes follow the schedule
# from its fourth row (drc, marker and fixed-shape cost, the offset stepping through the tile).
# Every other net is fixed, so a pass rips up only changed nets, and above the router's limit
# of 100 markers it visits every tile. The passes stop once four in a row have not lowered the
# count, because a marker against a fixed wire stays. Returns the last pass and its markers.
proc eco_router_passes {pass_limit route_file} {
  set shape_cost 8
  set marker_cost 32
  set pass 0
  set start [clock milliseconds]
  drt::detailed_route_step_drt 7 0 3 $shape_cost 0 $shape_cost 0.95 3 1
  set markers [detailed_route_num_drvs]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts $route_file [join [list pass $pass $markers $seconds] \t]
  utl::info FLW 888 "router pass $pass: $markers markers, $seconds s"
  set best $markers
  set best_pass 0
  while {$markers > 0 && $pass < $pass_limit && $pass - $best_pass < 4} {
    incr pass
    set row [expr {($pass - 1) / 7}]
    set start [clock milliseconds]
    drt::detailed_route_step_drt 7 [expr {-(($pass - 1) % 7)}] 8 [expr {$shape_cost << $row}] $marker_cost \
      [expr {($shape_cost << $row) * 2}] 0.95 0 0
    set markers [detailed_route_num_drvs]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts $route_file [join [list pass $pass $markers $seconds] \t]
    utl::info FLW 888 "router pass $pass: $markers markers, $seconds s"
    if {$markers < $best} {
      set best $markers
      set best_pass $pass
    }
  }
  drt::step_end
  return [list $pass $markers]
}
