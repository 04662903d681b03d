# functional change of release 1.2 on release 1.1's final database: new cells only, placed into
# free sites without moving a start cell, and only the touched nets routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design start.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set eco_dir [file dirname [info script]]
source $eco_dir/route_changed.tcl
source [file join $eco_dir .. flow scripts eco_nets.tcl]

set changes_file [open $::env(LZP_ECO_FUNCTION_CHANGES) w]
set route_file [open $::env(LZP_ECO_FUNCTION_ROUTE) w]

source $::env(FASTROUTE_TCL)
source $::env(LZP_ROUTE_PRE_GRT)
global_route -start_incremental

# nets whose pins change, with the reason, and the new cells with their placement group
set changed [dict create]
set new_insts {}
set groups [dict create]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "start database has no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc mark {net reason} {
  global changed
  if {![dict exists $changed [$net getName]]} {
    dict set changed [$net getName] $reason
  }
}

# a new cell of the restricted list, its inputs on existing nets and its output on a new net
proc add_cell {group name master inputs {output ""}} {
  global block db new_insts groups changes_file
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    mark $net "load [$inst getName]/$pin added"
  }
  set net ""
  if {$output ne ""} {
    # a net named as a cell makes the written Verilog unreadable, since both share one namespace
    lassign $output pin net_name
    set net_name ${net_name}_out
    if {[$block findInst $net_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
      error "new net name $net_name is taken"
    }
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm $pin] connect $net
    mark $net "new net of [$inst getName]"
  }
  lappend new_insts $inst
  dict lappend groups $group $inst
  puts $changes_file [join [list add $name $master $group] \t]
  return $net
}

# moves a load pin to another net
proc move_pin {iterm net reason} {
  global changes_file
  set old [$iterm getNet]
  mark $old "load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] removed"
  $iterm disconnect
  $iterm connect $net
  mark $net "load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] added"
  puts $changes_file [join [list reconnect "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$old getName] \
    [$net getName] $reason] \t]
}

# Far 4-byte candidates. For each lane and candidate, the release 1.1 presence term (net
# present[c]) is the release 1.2 counted term: it gates the six match_length inputs to zero, and
# the match_present input becomes counted & ~(length 4 & offset above 4,096). The offset flops
# give only QN, so the offset test is written on inverted bits.
set offset_base {14 36}
foreach lane {0 1 2 3} {
  foreach candidate {0 1} {
    set group "lane${lane}_candidate${candidate}"
    set prefix "eco_far_short_${lane}_${candidate}"
    set packer "u_lane${lane}.u_packer"
    set present_flop [find_inst [format {%s.match_present\[%d\]$_DFF_P_} $packer $candidate]]
    set counted [pin_net $present_flop D]
    set length {}
    set length_flops {}
    foreach bit {0 1 2 3 4 5} {
      set flop [find_inst [format {%s.match_length\[%d\]$_DFF_P_} $packer [expr {6 * $candidate + $bit}]]]
      lappend length_flops $flop
      lappend length [pin_net $flop D]
    }
    set offset_n {}
    foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
      set flop [find_inst [format {%s.front_word\[%d\]$_DFFE_PP_} $packer [expr {[lindex $offset_base $candidate] + $bit}]]]
      lappend offset_n [pin_net $flop QN]
    }

    # offset[11:0] zero, then offset at most 4,096
    set low {}
    foreach first {0 3 6 9} {
      lappend low [add_cell $group ${prefix}_low_$first AND3x1_ASAP7_75t_R \
        [list A [lindex $offset_n $first] B [lindex $offset_n [expr {$first + 1}]] C [lindex $offset_n [expr {$first + 2}]]] \
        [list Y ${prefix}_low_$first]]
    }
    set low_01 [add_cell $group ${prefix}_low_01 NAND2xp5_ASAP7_75t_R [list A [lindex $low 0] B [lindex $low 1]] \
      [list Y ${prefix}_low_01]]
    set low_23 [add_cell $group ${prefix}_low_23 NAND2xp5_ASAP7_75t_R [list A [lindex $low 2] B [lindex $low 3]] \
      [list Y ${prefix}_low_23]]
    set low_zero [add_cell $group ${prefix}_low_zero NOR2xp67_ASAP7_75t_R [list A $low_01 B $low_23] \
      [list Y ${prefix}_low_zero]]
    set near_high [add_cell $group ${prefix}_near_high OA211x2_ASAP7_75t_R \
      [list A1 [lindex $offset_n 12] A2 $low_zero B [lindex $offset_n 14] C [lindex $offset_n 13]] \
      [list Y ${prefix}_near_high]]
    set near [add_cell $group ${prefix}_near AND2x2_ASAP7_75t_R [list A $near_high B [lindex $offset_n 15]] \
      [list Y ${prefix}_near]]

    # truncated length not 4
    set upper_zero [add_cell $group ${prefix}_upper_zero NOR3x1_ASAP7_75t_R \
      [list A [lindex $length 5] B [lindex $length 4] C [lindex $length 3]] [list Y ${prefix}_upper_zero]]
    set lower_zero [add_cell $group ${prefix}_lower_zero NOR2xp67_ASAP7_75t_R \
      [list A [lindex $length 1] B [lindex $length 0]] [list Y ${prefix}_lower_zero]]
    set not_four [add_cell $group ${prefix}_not_four NAND3x1_ASAP7_75t_R \
      [list A [lindex $length 2] B $upper_zero C $lower_zero] [list Y ${prefix}_not_four]]

    # kept candidate into match_present
    set kept [add_cell $group ${prefix}_kept OA21x2_ASAP7_75t_R [list A1 $not_four A2 $near B $counted] \
      [list Y ${prefix}_kept]]
    move_pin [$present_flop findITerm D] $kept "match_present takes the kept candidate"

    # counted lengths into match_length
    foreach bit {0 1 2 3 4 5} {
      set gated [add_cell $group ${prefix}_length_$bit AND2x2_ASAP7_75t_R [list A [lindex $length $bit] B $counted] \
        [list Y ${prefix}_length_$bit]]
      move_pin [[lindex $length_flops $bit] findITerm D] $gated "match_length is zero for a candidate that does not count"
    }

    # The block-end reach logic read match_present as presence. It now takes match_length alone,
    # so its loads of match_present, in either polarity, are tied to the value that means
    # present. The pricing register and the scan path keep the flop.
    set pricing_d [format {u_lane%d.u_pricing.priced_match_present\[%d\]$_DFF_P_} $lane $candidate]
    set reach_loads {}
    set walk [list [list [pin_net $present_flop QN] 0]]
    set pricing_found 0
    while {[llength $walk] > 0} {
      lassign [lindex $walk 0] net polarity
      set walk [lrange $walk 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$load getMaster] getName]
        if {[$load getName] eq $pricing_d && $pin eq "D"} {
          if {$polarity != 1} {
            error "$pricing_d/D is reached in inverted polarity"
          }
          incr pricing_found
        } elseif {$pin in {SI SE} && [string match "SDF*" $master]} {
          continue
        } elseif {[string match "INV*" $master] || [string match "BUF*" $master]} {
          set next [expr {[string match "INV*" $master] ? 1 - $polarity : $polarity}]
          lappend walk [list [pin_net $load Y] $next]
        } else {
          lappend reach_loads [list $iterm $polarity]
        }
      }
    }
    if {$pricing_found != 1} {
      error "match_present of lane $lane candidate $candidate reaches the pricing register $pricing_found times"
    }
    # a tie cell of its own for each load cell, placed beside it, so that no tie net crosses
    # the packer's crowded wiring
    set ties [dict create]
    foreach load $reach_loads {
      lassign $load iterm polarity
      set load_inst [$iterm getInst]
      set key "[$load_inst getName] $polarity"
      if {![dict exists $ties $key]} {
        set index [dict size $ties]
        # true polarity reads 1 for present, the flop's QN side reads 0
        if {$polarity == 1} {
          set tie [add_cell $group ${prefix}_reach_${index}_high TIEHIx1_ASAP7_75t_R {} [list H ${prefix}_reach_${index}_high]]
        } else {
          set tie [add_cell $group ${prefix}_reach_${index}_low TIELOx1_ASAP7_75t_R {} [list L ${prefix}_reach_${index}_low]]
        }
        dict set ties $key $tie
      }
      move_pin $iterm [dict get $ties $key] "block-end reach logic reads the counted length alone"
    }
    utl::info FLW 904 "lane $lane candidate $candidate: [llength $reach_loads] reach loads tied by [dict size $ties] cells"
  }
}

# Version 0x02. Each bit 15:8 of hrdata's input becomes (ID response & tie) | old term, with a
# tie cell of its own. The ID response is the inverse of the term that sets bit 8 in release 1.1,
# which is taken out of bit 8 by tying that input high.
set group regs_version
set bit8_flop [find_inst {u_regs.hrdata\[8\]$_SDFF_PP0_}]
set bit8_gate ""
set net [pin_net $bit8_flop D]
while {$bit8_gate eq ""} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set master [[$driver getMaster] getName]
  if {[string match "BUF*" $master]} {
    set net [pin_net $driver A]
  } elseif {[string match "OAI21*" $master]} {
    set bit8_gate $driver
  } else {
    error "hrdata\[8\] is driven through $master, not the OAI21 of release 1.1"
  }
}
set id_response_n [pin_net $bit8_gate B]
set bit8_old_tie [add_cell $group eco_version_bit8_old_tie TIEHIx1_ASAP7_75t_R {} [list H eco_version_bit8_old_tie]]
move_pin [$bit8_gate findITerm B] $bit8_old_tie "bit 8 of ID no longer set by the old constant"
set id_response [add_cell $group eco_version_id_response INVx1_ASAP7_75t_R [list A $id_response_n] \
  [list Y eco_version_id_response]]
set version 0x02
foreach bit {8 9 10 11 12 13 14 15} {
  set flop [find_inst [format {u_regs.hrdata\[%d\]$_SDFF_PP0_} $bit]]
  set old [pin_net $flop D]
  if {($version >> ($bit - 8)) & 1} {
    set tie [add_cell $group eco_version_tie_$bit TIEHIx1_ASAP7_75t_R {} [list H eco_version_tie_$bit]]
  } else {
    set tie [add_cell $group eco_version_tie_$bit TIELOx1_ASAP7_75t_R {} [list L eco_version_tie_$bit]]
  }
  set next [add_cell $group eco_version_bit_$bit AO21x1_ASAP7_75t_R [list A1 $id_response A2 $tie B $old] \
    [list Y eco_version_bit_$bit]]
  move_pin [$flop findITerm D] $next "ID version bit from its own tie cell"
}

# Lane idle after the core reset. Each lane's idle register takes D | core_reset, written as
# NAND2(core_reset_n, ~D), since the reset synchronizer and its buffer tree carry core_reset_n.
# The NAND2 reads the tree net whose driver lies nearest to the lane's register.
set reset_flop [find_inst {u_core_reset_sync.reset_out$_DFF_P_}]
set reset_n_nets {}
set walk [list [list [pin_net $reset_flop QN] 0]]
while {[llength $walk] > 0} {
  lassign [lindex $walk 0] net polarity
  set walk [lrange $walk 1 end]
  if {$polarity == 0} {
    lappend reset_n_nets $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match "INV*" $master]} {
      lappend walk [list [pin_net $load Y] [expr {1 - $polarity}]]
    } elseif {[string match "BUF*" $master]} {
      lappend walk [list [pin_net $load Y] $polarity]
    }
  }
}
utl::info FLW 926 "core reset tree: [llength $reset_n_nets] nets carry core_reset_n"
foreach lane {0 1 2 3} {
  set group "lane${lane}_idle"
  set prefix "eco_idle_${lane}"
  set flop [find_inst [format {u_lane%d.idle$_SDFF_PP0_} $lane]]
  lassign [$flop getLocation] flop_x flop_y
  set reset_n ""
  set best ""
  foreach net $reset_n_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set reset_n $net
        }
      }
    }
  }
  if {$reset_n eq ""} {
    error "no net of the core reset tree reaches lane $lane"
  }
  set next_n [add_cell $group ${prefix}_next_n INVx1_ASAP7_75t_R [list A [pin_net $flop D]] [list Y ${prefix}_next_n]]
  set next [add_cell $group ${prefix}_next NAND2xp5_ASAP7_75t_R [list A $reset_n B $next_n] [list Y ${prefix}_next]]
  move_pin [$flop findITerm D] $next "idle is set while the core reset is held"
  utl::info FLW 927 "lane $lane idle: core_reset_n from [$reset_n getName], [format %.1f [expr {double($best) / $units}]] um away"
}

# spare cells
set spare_insts {}
set spare_nets {}
source $::env(LZP_ECO_SPARE_CELLS)
foreach inst $spare_insts {
  lappend new_insts $inst
  puts $changes_file [join [list spare [$inst getName] [[$inst getMaster] getName] -] \t]
}
foreach net $spare_nets {
  mark $net "spare tie net"
}
global_connect

# targets: each new logic cell starts at the centre of the start cells on its nets, or, where it
# connects only to new cells, at the centre of their targets; legalization then takes it to the
# nearest free site. A tie cell has no net but its load's, so it starts at that load.
proc start_neighbours {inst} {
  global new_insts
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ni $new_insts} {
        set box [$other_inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $points
}
proc new_neighbours {inst} {
  global new_insts
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && $other_inst in $new_insts} {
        lappend found $other_inst
      }
    }
  }
  return $found
}
set targets [dict create]
set logic_insts {}
dict for {group insts} $groups {
  lappend logic_insts {*}$insts
}
foreach inst $logic_insts {
  set points [start_neighbours $inst]
  if {[llength $points] > 0} {
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set targets [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $logic_insts {
    if {[dict exists $targets [$inst getName]]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach other [new_neighbours $inst] {
      if {[dict exists $targets [$other getName]]} {
        lassign [dict get $targets [$other getName]] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    if {$count > 0} {
      dict set targets [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $logic_insts {
  if {![dict exists $targets [$inst getName]]} {
    error "new cell [$inst getName] has no placement target"
  }
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts $changes_file [join [list target [$inst getName] [format %.2f [expr {double($x) / $units}]] \
    [format %.2f [expr {double($y) / $units}]]] \t]
}

# only the new cells move. The start's fill is taken out for legalization and recorded, so
# that after routing every fill cell that no new cell displaced comes back under its own name
# in its own place, and only the displaced sites are filled again.
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
remove_fillers
set start_fill {}
dict for {name record} $start_insts {
  if {[$block findInst $name] eq "NULL"} {
    lappend start_fill [concat $name $record]
  }
}
utl::info FLW 908 "[llength $start_fill] fill cells of the start taken out"
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set places [dict create]
foreach inst $locked {
  dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
# a free site on each side of a new cell leaves its pins reachable between the fixed wires
set new_cells [get_cells [lmap inst $new_insts {$inst getName}]]
if {[llength $new_cells] != [llength $new_insts]} {
  error "the timer finds [llength $new_cells] of the [llength $new_insts] new cells"
}
set_placement_padding -instances $new_cells -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
dict for {name place} $places {
  if {[concat [[$block findInst $name] getLocation] [[$block findInst $name] getOrient]] ne $place} {
    incr moved
  }
}
if {$moved > 0} {
  error "legalization moved $moved start cells"
}

# the router's check in a box around each cluster of new cells (20 um tiles, 5 um margin):
# returns the number of boxes, the number of markers and the reports' text
proc check_new_cell_boxes {stem} {
  global new_insts units
  set margin [expr {5 * $units}]
  set found 0
  set index 0
  set text ""
  set boxes [dict create]
  foreach inst $new_insts {
    set box [$inst getBBox]
    set key [expr {[$box xMin] / (20 * $units)}]_[expr {[$box yMin] / (20 * $units)}]
    if {[dict exists $boxes $key]} {
      lassign [dict get $boxes $key] x0 y0 x1 y1
      dict set boxes $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict for {key box} $boxes {
    lassign $box x0 y0 x1 y1
    set check_report $::env(REPORTS_DIR)/${stem}_$index.rpt
    drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
      -output_file $check_report
    if {![file exists $check_report]} {
      error "the router's check wrote no report $check_report"
    }
    set stream [open $check_report]
    set report [read $stream]
    close $stream
    incr found [regexp -all -line {^\s*violation type:} $report]
    append text $report
    incr index
  }
  return [list $index $found $text]
}

# route the changed nets
dict for {net_name reason} $changed {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $route_file [join [list net $net_name $reason] \t]
}
utl::info FLW 905 "[llength $new_insts] cells added, [dict size $changed] nets routed again"
global_route -end_incremental
# the changed nets' guides, since the router's call does not leave them for a second call
set changed_guides [dict create]
dict for {net_name reason} $changed {
  dict set changed_guides $net_name [eco_net_guides [$block findNet $net_name]]
}
proc free_nets {freed reason} {
  global block changed changed_guides route_file
  # The freed nets get new guides from a global route of those nets alone (eco_free_net). A
  # second router call in one session still stops on DRT-0215 and DRT-0218 with freed nets, so
  # nets found in the way are listed in free_nets.tsv and freed before the first call.
  foreach net_name $freed {
    set net [$block findNet $net_name]
    dict set changed $net_name $reason
    eco_free_net $net
    puts $route_file [join [list net $net_name [dict get $changed $net_name]] \t]
  }
  global_route
  foreach net_name $freed {
    set guides [eco_net_guides [$block findNet $net_name]]
    if {[llength $guides] == 0} {
      error "the global route gave freed net $net_name no guides"
    }
    dict set changed_guides $net_name [concat $guides [lzp_pin_guides [$block findNet $net_name]]]
  }
}

# nets that stood in the way of the change in an earlier run are freed from the start
set free_file [file join $eco_dir free_nets.tsv]
set free_first [dict create]
if {[file exists $free_file]} {
  foreach line [split [string trim [exec grep -v {^#} $free_file]] \n] {
    lassign [split $line \t] net_name reason
    if {[$block findNet $net_name] eq "NULL" || [dict exists $changed $net_name]} {
      error "net $net_name of $free_file is not an unchanged net of the start"
    }
    dict lappend free_first $reason $net_name
  }
}
dict for {reason names} $free_first {
  free_nets $names $reason
}

# new cells with metal on M2 (of the spare cells, the scan flop) sit under the start's M2 wires,
# which sign-off's routing check found shorted to their pins and obstructions in run r21: the
# unchanged nets with M2 wires or vias over such a cell are routed again as well
set metal_insts {}
foreach inst $new_insts {
  set layers {}
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  foreach shape [[$inst getMaster] getObstructions] {
    lappend layers [[$shape getTechLayer] getName]
  }
  if {"M2" in $layers} {
    lappend metal_insts $inst
  }
}
set over {}
foreach net_name [lzp_nets_over_cells $metal_insts [expr {round(0.05 * $units)}]] {
  if {![dict exists $changed $net_name]} {
    lappend over $net_name
  }
}
utl::info FLW 911 "[llength $metal_insts] new cells with M2 metal, [llength $over] unchanged nets over them"
if {[llength $over] > 0} {
  free_nets $over "unchanged net over a new cell's M2 metal"
}

set markers [lzp_route_changed $changed $route_file [file join $::env(LOG_DIR) 5_0_eco_function.log] \
  $::env(LZP_ECO_FUNCTION_DROUTE_END)]

# Where markers are left, an unchanged net in a marker (a fixed wire in the way of a new pin or
# path) is routed again as well, at most twice: its wires are destroyed and it joins the changed
# nets with that reason, so the route record and the README's count of rerouted nets include it.
for {set freeing 1} {$markers > 0 && $freeing <= 2} {incr freeing} {
  set report $::env(REPORTS_DIR)/5_eco_function_drc.rpt
  if {[file exists $report]} {
    set stream [open $report]
    set text [read $stream]
    close $stream
  } else {
    # without the router's report, the checker reads the boxes round the new cells (a box
    # over the whole block would take tens of GB)
    lassign [check_new_cell_boxes 5_eco_function_free_$freeing] boxes found text
    if {$found == 0} {
      error "$markers markers left, none of them in the boxes round the new cells, and no router report"
    }
  }
  set freed {}
  foreach {match net_name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [dict exists $changed $net_name] || $net_name in $freed \
        || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    lappend freed $net_name
  }
  if {[llength $freed] == 0} {
    break
  }
  free_nets $freed "unchanged net in a marker of the change, round $freeing"
  utl::info FLW 907 "$markers markers: [llength $freed] unchanged nets in them routed again"
  dict for {net_name guides} $changed_guides {
    eco_restore_guides [$block findNet $net_name] $guides
  }
  set markers [lzp_route_changed $changed $route_file [file join $::env(LOG_DIR) 5_0_eco_function.log] \
    $::env(LZP_ECO_FUNCTION_DROUTE_END)]
}
if {$markers > 0} {
  error "$markers routing markers left after the change"
}
if {![design_is_routed]} {
  error "the change left unrouted nets"
}

# fill: the start's fill where no new cell stands, then new fill in the sites left free
set occupied [dict create]
foreach inst $new_insts {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_kept 0
set fill_displaced 0
foreach record $start_fill {
  lassign $record name master_name location orient status
  set master [$db findMaster $master_name]
  lassign $location x y
  set x_end [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      lassign $span left right
      if {$left < $x_end && $right > $x} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    incr fill_displaced
    puts $changes_file [join [list fill_displaced $name $master_name] \t]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "cannot place the start's fill cell $name again"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr fill_kept
}
# The flow's filler placement does not see fill cells already placed, so the displaced sites
# are filled here: in each row, the spans of the displaced fill cells less the new cells' spans,
# each filled from the widest fill master of the flow's list that fits, in the displaced cell's
# orientation.
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no fill master $name"
  }
  lappend fill_masters [list [$master getWidth] $master]
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
set gaps [dict create]
foreach record $start_fill {
  lassign $record name master_name location orient status
  lassign $location x y
  set width [[$db findMaster $master_name] getWidth]
  set clear 1
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      lassign $span left right
      if {$left < $x + $width && $right > $x} {
        set clear 0
      }
    }
  }
  if {!$clear} {
    dict lappend gaps $y [list $x [expr {$x + $width}] $orient]
  }
}
set fill_new 0
dict for {y spans} $gaps {
  set cuts {}
  if {[dict exists $occupied $y]} {
    set cuts [dict get $occupied $y]
  }
  foreach span $spans {
    lassign $span left right orient
    # the span less every new cell in it
    set pieces [list [list $left $right]]
    foreach cut $cuts {
      lassign $cut cut_left cut_right
      set next {}
      foreach piece $pieces {
        lassign $piece piece_left piece_right
        if {$cut_right <= $piece_left || $cut_left >= $piece_right} {
          lappend next $piece
          continue
        }
        if {$cut_left > $piece_left} {
          lappend next [list $piece_left $cut_left]
        }
        if {$cut_right < $piece_right} {
          lappend next [list $cut_right $piece_right]
        }
      }
      set pieces $next
    }
    foreach piece $pieces {
      lassign $piece x end
      while {$x < $end} {
        set placed 0
        foreach entry $fill_masters {
          lassign $entry width master
          if {$x + $width <= $end} {
            set inst [odb::dbInst_create $block $master ECO_FILL_$fill_new]
            if {$inst eq "NULL"} {
              error "cannot create fill cell ECO_FILL_$fill_new"
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr fill_new
            incr x $width
            set placed 1
            break
          }
        }
        if {!$placed} {
          error "a gap of [expr {$end - $x}] units at ($x, $y) fits no fill master"
        }
      }
    }
  }
}
puts $route_file [join [list fill $fill_kept $fill_displaced $fill_new] \t]
utl::info FLW 909 "fill: $fill_kept start cells in place, $fill_displaced displaced, $fill_new new"
check_placement
global_connect

# No own design-rule check follows fill. The router's check in boxes around the new cells found
# 30 markers after fill in run r21, and 5 to 38 in each of seven boxes at the same places on the
# untouched start, which sign-off's routing check passed: a bare check reports false markers at
# its tiles' edges. The route is judged by sign-off's routing check on the written database.

close $changes_file
close $route_file
orfs_write_db $::env(RESULTS_DIR)/5_route_pre_eco.odb
puts "functional change written"
