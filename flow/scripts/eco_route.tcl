# the repaired database: held swaps, a buffer at each input port whose net reaches far into
# the block, then one hold buffer before each endpoint that the swaps left short (a chain where
# LZP_ECO_HOLD_CHAIN_STEP is set), with an incremental route of exactly the nets that the buffers change
# and of the unchanged nets that LZP_ECO_FREE_NETS lists
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set changes_file [open $::env(LZP_ECO_CHANGES) w]
set route_file [open $::env(LZP_ECO_ROUTE) w]

# held swaps
set swaps {}
if {[file exists $::env(LZP_ECO_STATE)]} {
  set stream [open $::env(LZP_ECO_STATE)]
  foreach line [split [read $stream] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "swap"} {
      lappend swaps [lrange $fields 1 end]
    }
  }
  close $stream
}

# endpoints left short, by the last timing of each mode
set short [dict create]
set short_at [dict create]
foreach file $::env(LZP_ECO_SHORT_FILES) {
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line \t] check corner slack pin
    if {$check ne "hold"} {
      error "$pin is short of $check at $corner ($slack) after the swaps, and the round inserts buffers for hold only"
    }
    if {![dict exists $short $pin] || $slack < [dict get $short $pin]} {
      dict set short $pin $slack
    }
    if {![dict exists $short_at $pin $corner] || $slack < [dict get $short_at $pin $corner]} {
      dict set short_at $pin $corner $slack
    }
  }
  close $stream
}

load_design 5_route_pre_eco.odb 5_route.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Port buffers. A chip top times the slice through its models, which give each input one
# lumped capacitance, and its driver into that load is slower than into the routed net's RC
# network. On r18, scan_in[0] drove 120 um of wire to its first cell, and with models written
# at the driver's slew its hold slack from the model was 13.4 ps above flat timing. An input
# (other than a clock) whose net reaches a cell more than LZP_ECO_PORT_REACH um from its pin
# gets a buffer at the pin, which drives every load of the net.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set reach_limit [expr {$::env(LZP_ECO_PORT_REACH) * $units}]
set far_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set reach 0
  set loads {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    set reach [expr {max($reach, $distance)}]
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {$reach > $reach_limit} {
    lappend far_ports [list [$bterm getName] $pin_x $pin_y [expr {double($reach) / $units}] $loads]
  }
}
utl::info FLW 893 "[llength $far_ports] inputs reach more than $::env(LZP_ECO_PORT_REACH) um: [lmap port $far_ports {lindex $port 0}]"

if {[llength $swaps] == 0 && [dict size $short] == 0 && [llength $far_ports] == 0} {
  file copy -force $results/5_route_pre_eco.odb $results/5_route.odb
  close $changes_file
  close $route_file
  puts "nothing to repair: 5_route.odb is 5_route_pre_eco.odb unchanged"
  puts "repair round written"
  exit
}

# a swap between twins or sizes of one footprint keeps every wire
foreach swap $swaps {
  lassign $swap inst_name old new reason endpoint pin
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] ne $old} {
    error "$inst_name is [[$inst getMaster] getName], not $old"
  }
  replace_cell [get_cells $inst_name] $new
  puts $changes_file [join [list swap $inst_name $old $new $reason $pin] \t]
}
utl::info FLW 881 "[llength $swaps] cells swapped"
global_connect

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

if {[dict size $short] > 0 || [llength $far_ports] > 0} {
  source $::env(FASTROUTE_TCL)
  source [file join [file dirname [info script]] route_pre_grt.tcl]
  source [file join [file dirname [info script]] eco_nets.tcl]

  # only the new buffers move
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  set buffers {}
  # port buffers first, so that a hold buffer on a port's net finds the port buffer as its driver
  foreach port $far_ports {
    lassign $port port_name pin_x pin_y reach loads
    set port_net [get_nets $port_name]
    if {[llength $port_net] != 1} {
      error "the timer finds [llength $port_net] nets named $port_name"
    }
    set load_pins [get_pins -of_objects $port_net]
    if {[llength $load_pins] != [llength $loads]} {
      error "the timer sees [llength $load_pins] pins on the net of $port_name, the database [llength $loads]"
    }
    set loads [lsort [lmap pin $load_pins {get_full_name $pin}]]
    set buffer [insert_buffer -buffer_cell $::env(LZP_ECO_PORT_BUFFER) -net $port_net \
      -load_pins $load_pins -location [list [expr {double($pin_x) / $units}] [expr {double($pin_y) / $units}]] \
      -buffer_name eco_port_buffer -net_name eco_port_net]
    set buffer [sta::sta_to_db_inst $buffer]
    lappend buffers $buffer
    # measured at the first load, which the timing before and after the round both have
    puts $changes_file [join [list buffer [$buffer getName] - $::env(LZP_ECO_PORT_BUFFER) \
      [format "port %s, whose net reached %.1f um" $port_name $reach] [lindex $loads 0]] \t]
    utl::info FLW 894 "[$buffer getName] ($::env(LZP_ECO_PORT_BUFFER)) at port $port_name, before [llength $loads] loads up to [format %.1f $reach] um away"
  }
  dict for {pin_name slack} $short {
    # the timer's names carry brackets plain, the database's escaped
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm eq "" || $iterm eq "NULL"} {
      error "short pin $pin_name is not in the database"
    }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on the net of $pin_name"
    }
    lassign [$driver getLocation] x y
    lassign [[$iterm getInst] getLocation] load_x load_y

    # a chain, where steps are given (corner and ps a buffer), long enough for the shortfall at each corner
    set count 1
    if {[info exists ::env(LZP_ECO_HOLD_CHAIN_STEP)] && $::env(LZP_ECO_HOLD_CHAIN_STEP) ne ""} {
      dict for {corner corner_slack} [dict get $short_at $pin_name] {
        if {![dict exists $::env(LZP_ECO_HOLD_CHAIN_STEP) $corner]} {
          error "no hold chain step for the $corner corner"
        }
        set step [dict get $::env(LZP_ECO_HOLD_CHAIN_STEP) $corner]
        set count [expr {max($count, int(ceil(($::env(LZP_ECO_HOLD_MARGIN) - $corner_slack) / double($step))))}]
      }
    }
    for {set index 0} {$index < $count} {incr index} {
      set fraction [expr {$count == 1 ? 0.0 : double($index + 1) / ($count + 1)}]
      set buffer_x [expr {($x + $fraction * ($load_x - $x)) / $units}]
      set buffer_y [expr {($y + $fraction * ($load_y - $y)) / $units}]
      # both names are given, because insert_buffer crashes without them; it appends a number
      set buffer [insert_buffer -buffer_cell $::env(LZP_ECO_HOLD_BUFFER) -net [get_nets [[$iterm getNet] getName]] \
        -load_pins [get_pins $pin_name] -location [list $buffer_x $buffer_y] \
        -buffer_name eco_hold_buffer -net_name eco_hold_net]
      set buffer [sta::sta_to_db_inst $buffer]
      lappend buffers $buffer
      puts $changes_file [join [list buffer [$buffer getName] - $::env(LZP_ECO_HOLD_BUFFER) \
        "hold at $pin_name, $slack ps after the swaps" $pin_name] \t]
    }
    utl::info FLW 882 "$count $::env(LZP_ECO_HOLD_BUFFER) up to [$buffer getName] before $pin_name, driven by [$driver getName]"
  }

  # places of every cell that legalization may move
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {LOCKED FIXED COVER}} {
      dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets whose pins changed or moved: those of the buffers and of any cell that legalization moved
  set changed [dict create]
  foreach buffer $buffers {
    foreach net_name [signal_nets $buffer] {
      dict set changed $net_name "pins of [$buffer getName]"
    }
  }
  set moved 0
  dict for {inst_name place} $places {
    set inst [$block findInst $inst_name]
    if {[concat [$inst getLocation] [$inst getOrient]] ne $place && $inst ni $buffers} {
      incr moved
      foreach net_name [signal_nets $inst] {
        dict set changed $net_name "pins of $inst_name, moved by legalization"
      }
    }
  }
  dict for {net_name reason} $changed {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $route_file [join [list net $net_name $reason] \t]
  }
  puts $route_file [join [list buffers [llength $buffers]] \t]
  puts $route_file [join [list moved $moved] \t]
  utl::info FLW 883 "[llength $buffers] buffers added, $moved other cells moved, [dict size $changed] nets routed again"
  global_route -end_incremental

  # Unchanged nets listed in LZP_ECO_FREE_NETS (a net and its reason a line) are routed again
  # with the changed nets: held, a wire of theirs that an earlier run of the same round found
  # over a new buffer's pin stays in the way of every access to that pin. They get new guides
  # from a global route of those nets alone, since the incremental route keeps the stored
  # guides of a net whose pins have not moved.
  if {[info exists ::env(LZP_ECO_FREE_NETS)] && $::env(LZP_ECO_FREE_NETS) ne ""} {
    set freed {}
    set stream [open $::env(LZP_ECO_FREE_NETS)]
    foreach line [split [read $stream] \n] {
      if {$line eq "" || [string match "#*" $line]} {
        continue
      }
      lassign [split $line \t] net_name reason
      set net [$block findNet $net_name]
      if {$reason eq "" || $net eq "NULL" || [dict exists $changed $net_name] || [$net isSpecial] ||
          [$net getSigType] in {POWER GROUND}} {
        error "line '$line' of $::env(LZP_ECO_FREE_NETS) does not name an unchanged signal net with a reason"
      }
      dict set changed $net_name $reason
      eco_free_net $net
      lappend freed $net
      puts $route_file [join [list net $net_name $reason] \t]
      # measured at the net's driver, in the timer's names
      set driver -
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [string map {\\[ [ \\] ]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      puts $changes_file [join [list reroute $net_name - - $reason $driver] \t]
    }
    close $stream
    if {[llength $freed] == 0} {
      error "$::env(LZP_ECO_FREE_NETS) names no net"
    }
    global_route
    foreach net $freed {
      if {[llength [$net getGuides]] == 0} {
        error "the global route gave freed net [$net getName] no guides"
      }
    }
    utl::info FLW 928 "[llength $freed] unchanged nets of $::env(LZP_ECO_FREE_NETS) routed again"
  }

  # nets that the router would take up besides the changed ones
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $changed [$net getName]] &&
        [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  puts $route_file [join [list unrouted [llength $unrouted]] \t]
  utl::info FLW 886 "[llength $unrouted] other nets without wires: [lrange $unrouted 0 9]"

  set patches [eco_wire_patches $results/5_eco_hold.def]
  set start [clock milliseconds]
  lassign [eco_hold_nets $changed $patches] held held_patches
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts $route_file [join [list held [llength $held] $held_patches $seconds] \t]
  utl::info FLW 891 "[llength $held] other nets held as special nets, with $held_patches patches, $seconds s"

  set saved_guides [dict create]
  set router_args [eco_router_args $::env(REPORTS_DIR)/5_eco_drc.rpt $results/eco_maze.log]
  set log_name [file join $::env(LOG_DIR) $::env(LZP_ECO_ROUTE_LOG)]
  set router_start [clock milliseconds]
  for {set attempt 1} {1} {incr attempt} {
    set aside [eco_guides_aside $changed]
    set saved_guides [dict merge $saved_guides $aside]
    set cleared [dict size $aside]
    utl::info FLW 885 "guides of $cleared other nets set aside"
    puts $route_file [join [list guides_cleared $cleared] \t]

    set failed [catch {
      set start [clock milliseconds]
      detailed_route {*}$router_args
      set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
      puts $route_file [join [list prepare $attempt $seconds] \t]
      utl::info FLW 887 "pin access, track assignment and router set-up: $seconds s"
      lassign [eco_router_passes $::env(LZP_ECO_DROUTE_END) $route_file] pass markers
    } message]
    if {!$failed} {
      break
    }

    # DRT-1231 names only its code in the error, and the pin stands in the log: that net loses
    # its wires too, gets its guides back, and the router runs again
    set log_text ""
    if {[file exists $log_name]} {
      set stream [open $log_name]
      set log_text [read $stream]
      close $stream
    }
    set pins [regexp -all -inline {DRT-1231\][^\n]*?Pin (\S+) does not have access point} "$message\n$log_text"]
    if {$attempt >= 3 || [llength $pins] == 0} {
      error "detailed route of the repair round failed: $message"
    }
    set pin_name [lindex $pins end]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "detailed route of the repair round failed on $pin_name, which is not found"
    }
    set net [$iterm getNet]
    set hold_index [lsearch -exact -index 0 $held $net]
    if {$hold_index >= 0} {
      set wire [lindex $held $hold_index 1]
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      set held [lreplace $held $hold_index $hold_index]
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[dict exists $saved_guides [$net getName]]} {
      eco_restore_guides $net [dict get $saved_guides [$net getName]]
      dict unset saved_guides [$net getName]
    }
    dict set changed [$net getName] "DRT-1231 at $pin_name on attempt $attempt"
    puts $route_file [join [list net [$net getName] "DRT-1231 at $pin_name on attempt $attempt"] \t]
    puts $changes_file [join [list reroute [$net getName] - - "DRT-1231 at $pin_name on attempt $attempt" $pin_name] \t]
    utl::warn FLW 884 "pin $pin_name has no access point: net [$net getName] is routed again"
  }
  set router_seconds [expr {([clock milliseconds] - $router_start) / 1000.0}]
  set markers [detailed_route_num_drvs]
  puts $route_file [join [list router $router_seconds $pass $markers $attempt] \t]
  utl::info FLW 889 "router: $router_seconds s, passes 0 to $pass, $markers markers"

  eco_release_nets $held
  dict for {net_name guides} $saved_guides {
    eco_restore_guides [$block findNet $net_name] $guides
  }
  if {![design_is_routed]} {
    error "the repair round left unrouted nets"
  }

  # fill; sign-off's routing check judges the result, because the router's check in a box
  # reports false markers at its tiles' edges
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  if {$markers > 0} {
    orfs_write_db $results/5_eco_route_markers.odb
    # the unchanged nets in the markers, in the form of LZP_ECO_FREE_NETS
    set report_name $::env(REPORTS_DIR)/5_eco_drc.rpt
    if {![file exists $report_name]} {
      error "$markers router markers left after the repair round's passes, and the router wrote no $report_name"
    }
    set stream [open $report_name]
    set text [read $stream]
    close $stream
    set in_way {}
    foreach {match net_name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![dict exists $changed $net_name] && $net_name ni $in_way} {
        lappend in_way $net_name
      }
    }
    set stream [open $results/5_eco_route_in_way.tsv w]
    foreach net_name $in_way {
      puts $stream [join [list $net_name "unchanged net in a marker of the repair round"] \t]
    }
    close $stream
    error "$markers router markers left after the repair round's passes; [llength $in_way] unchanged nets in them are listed in $results/5_eco_route_in_way.tsv"
  }
}

close $changes_file
close $route_file
orfs_write_db $results/5_route.odb
puts "repair round written"
