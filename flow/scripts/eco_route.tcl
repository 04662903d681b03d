# the repaired database: held swaps, then one hold buffer before each endpoint that the
# swaps left short, with an incremental route of the buffers' nets alone
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set changes_file [open $::env(LZP_ECO_CHANGES) w]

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
  }
  close $stream
}

if {[llength $swaps] == 0 && [dict size $short] == 0} {
  file copy -force $results/5_route_pre_eco.odb $results/5_route.odb
  close $changes_file
  puts "nothing to repair: 5_route.odb is 5_route_pre_eco.odb unchanged"
  puts "repair round written"
  exit
}

load_design 5_route_pre_eco.odb 5_route.sdc
set block [ord::get_db_block]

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

if {[dict size $short] > 0} {
  source $::env(FASTROUTE_TCL)
  source [file join [file dirname [info script]] route_pre_grt.tcl]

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
  set units [$block getDbUnitsPerMicron]
  set count 0
  set touched {}
  dict for {pin_name slack} $short {
    set iterm [$block findITerm $pin_name]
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
    incr count
    # both names are given, because insert_buffer crashes without them; it appends a number
    set buffer [insert_buffer -buffer_cell $::env(LZP_ECO_HOLD_BUFFER) -net [get_nets [$net getName]] \
      -load_pins [get_pins $pin_name] -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_hold_buffer -net_name eco_hold_net]
    set buffer [sta::sta_to_db_inst $buffer]
    set buffer_name [$buffer getName]
    foreach iterm [$buffer getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
    puts $changes_file [join [list buffer $buffer_name - $::env(LZP_ECO_HOLD_BUFFER) \
      "hold at $pin_name, $slack ps after the swaps" $pin_name] \t]
    utl::info FLW 882 "$buffer_name ($::env(LZP_ECO_HOLD_BUFFER)) before $pin_name, driven by [$driver getName]"
  }

  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # the buffers' nets lose their wires and are routed again
  set touched [lsort -unique $touched]
  foreach net_name $touched {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 883 "$count buffers added, [llength $touched] nets routed again"
  global_route -end_incremental

  set router_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $results/eco_maze.log -verbose 1]
  append_env_var router_args OR_SEED -or_seed 1
  append_env_var router_args OR_K -or_k 1
  append_env_var router_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var router_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var router_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var router_args LZP_ECO_DROUTE_END -droute_end_iter 1

  # DRT-1231 names only its code in the error, and the pin stands in the log: that net loses
  # its wires too and the router runs again
  set log_name [file join $::env(LOG_DIR) $::env(LZP_ECO_ROUTE_LOG)]
  for {set attempt 1} {1} {incr attempt} {
    # every net keeps its guides from global route in the database, and the router takes up
    # every net that has guides (track assignment on all nets in the first trial on r14), so
    # only the nets routed again keep theirs
    set routed_again [dict create]
    foreach net_name $touched {
      dict set routed_again $net_name 1
    }
    set cleared 0
    foreach net [$block getNets] {
      if {![dict exists $routed_again [$net getName]] && [llength [$net getGuides]] > 0} {
        $net clearGuides
        incr cleared
      }
    }
    utl::info FLW 885 "guides of $cleared other nets cleared"
    if {![catch { detailed_route {*}$router_args } message]} {
      break
    }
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
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched [$net getName]
    puts $changes_file [join [list reroute [$net getName] - - "DRT-1231 at $pin_name on attempt $attempt" $pin_name] \t]
    utl::warn FLW 884 "pin $pin_name has no access point: net [$net getName] is routed again"
    global_route -start_incremental
    global_route -end_incremental
  }
  if {![design_is_routed]} {
    error "the repair round left unrouted nets"
  }
}

close $changes_file
orfs_write_db $results/5_route.odb
puts "repair round written"
