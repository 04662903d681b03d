# timing of one mode on the routed database, and repair by cell swaps that keep the footprint
# Each session reads one mode's SDC at the slow and the fast corner. It applies the swaps
# that earlier sessions kept, drops any that break this mode, and with LZP_ECO_FIX=1 adds
# its own. The held swaps, and the swaps that were dropped, carry over in LZP_ECO_STATE.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LZP_ECO_ODB)
set block [ord::get_db_block]
set mode $::env(LZP_ECO_MODE)
set corners $::env(CORNERS)
set spef $::env(RESULTS_DIR)/$::env(LZP_ECO_SPEF)
set fix $::env(LZP_ECO_FIX)
set margin(max) $::env(LZP_ECO_SETUP_MARGIN)
set margin(min) $::env(LZP_ECO_HOLD_MARGIN)
set check_name(max) setup
set check_name(min) hold

# constraints and parasitics
# The SDC places the port delays from the mean clock arrival at the registers, which needs
# the wires, and the timer sees its set_load only once the extraction is read again.
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(LZP_ECO_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach corner $corners {
  read_spef -corner $corner $spef
}
set_cmd_units -time ps -capacitance fF

proc ps {seconds} {
  if {$seconds eq ""} {
    return -
  }
  format %.2f [expr {$seconds * 1e12}]
}

proc short_ends {corner side} {
  find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $::margin($side)
}

# slack of the worst path through a pin, empty where none is timed
proc through_slack {pin corner side} {
  set ends [find_timing_paths -through [get_pins $pin] -path_delay $side -scenes $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  [lindex $ends 0] slack
}

# the margins' state of the mode: shortfall below the margin at each corner and check
proc timing_state {} {
  set state [dict create]
  foreach corner $::corners {
    foreach side {max min} {
      set count 0
      set shortfall 0.0
      foreach end [short_ends $corner $side] {
        incr count
        set shortfall [expr {$shortfall + $::margin($side) - [$end slack] * 1e12}]
      }
      dict set state $corner $side count $count
      dict set state $corner $side shortfall $shortfall
      dict set state $corner $side worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
    }
  }
  dict set state slew [sta::max_slew_violation_count]
  dict set state capacitance [sta::max_capacitance_violation_count]
  return $state
}

proc report_state {stage state} {
  foreach corner $::corners {
    foreach side {max min} {
      puts $::measure_file [join [list state $::mode $stage $corner $::check_name($side) \
        [ps [dict get $state $corner $side worst]] [dict get $state $corner $side count]] \t]
      puts [format "eco %s %s %s %-5s worst %8s ps, %d endpoints below the %s ps margin" $::mode $stage $corner \
        $::check_name($side) [ps [dict get $state $corner $side worst]] [dict get $state $corner $side count] \
        $::margin($side)]
    }
  }
  puts "eco $::mode $stage slew violations [dict get $state slew], capacitance violations [dict get $state capacitance]"
  puts $::measure_file [join [list electrical $::mode $stage [dict get $state slew] [dict get $state capacitance]] \t]
}

# a swap is kept only if no corner or check of this mode gets worse
proc no_worse {before after} {
  foreach corner $::corners {
    foreach side {max min} {
      if {[dict get $after $corner $side count] > [dict get $before $corner $side count] ||
          [dict get $after $corner $side shortfall] > [dict get $before $corner $side shortfall] + 0.005} {
        return 0
      }
    }
  }
  expr {[dict get $after slew] <= [dict get $before slew] &&
    [dict get $after capacitance] <= [dict get $before capacitance]}
}

proc total_shortfall {state} {
  set total 0.0
  foreach corner $::corners {
    foreach side {max min} {
      set total [expr {$total + [dict get $state $corner $side shortfall]}]
    }
  }
  return $total
}

# pins whose swaps are measured: a swapped cell's output, or the endpoint that a buffer serves
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getName]
    }
  }
  return ""
}

proc measure {stage pins} {
  foreach pin $pins {
    set row [list measure $::mode $stage $pin]
    foreach corner $::corners {
      foreach side {max min} {
        lappend row [ps [through_slack $pin $corner $side]]
      }
    }
    puts $::measure_file [join $row \t]
  }
}

# cells that may take part
set excluded [dict create]
set stream [open $::env(LZP_ECO_REMOVED_CELLS)]
foreach line [split [read $stream] \n] {
  if {[regexp {^([^#\s]\S*)} $line -> name]} {
    dict set excluded $name 1
  }
}
close $stream
proc allowed {name} {
  if {[dict exists $::excluded $name]} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  # no SLVT flop, latch or clock gate, whatever the lists hold
  if {[string match *_SL $name] && [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]} {
    return 0
  }
  expr {[get_lib_cells -quiet */$name] ne ""}
}

# footprint: outline, signal pins with their shapes, and obstructions
proc footprint {master} {
  set key {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend key [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
  }
  # implant shapes differ between the threshold voltages and never meet a wire
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  list [$master getWidth] [$master getHeight] [lsort $key] [lsort $obstructions]
}

# ASAP7 names: function, drive and threshold voltage (R, L or SL)
set vt_order {R L SL}
set masters [dict create]
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Z][A-Za-z0-9]*?)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive vt]} {
      continue
    }
    dict set masters $name [list $function $drive $vt $master]
    dict lappend families $function $name
  }
}
set footprints [dict create]
proc same_footprint {name other} {
  foreach cell [list $name $other] {
    if {![dict exists $::footprints $cell]} {
      dict set ::footprints $cell [footprint [lindex [dict get $::masters $cell] 3]]
    }
  }
  expr {[dict get $::footprints $name] eq [dict get $::footprints $other]}
}

# drive of a master by its Liberty output resistance over the loaded corners, lower is stronger
proc drive_resistance {name} {
  set resistance 0.0
  foreach port [get_lib_pins -quiet */$name/*] {
    if {[get_property $port direction] eq "output"} {
      set resistance [expr {$resistance + [get_property $port drive_resistance]}]
    }
  }
  return $resistance
}

# alternatives in order of preference: slower for hold, faster for setup
proc alternatives {name side} {
  if {![dict exists $::masters $name]} {
    return {}
  }
  lassign [dict get $::masters $name] function drive vt
  set rank [lsearch $::vt_order $vt]
  set twins {}
  if {$side eq "min"} {
    set order [lrange $::vt_order 0 [expr {$rank - 1}]]
  } else {
    set order [lrange $::vt_order [expr {$rank + 1}] end]
  }
  foreach other_vt $order {
    set twin [regsub {_(R|L|SL)$} $name _$other_vt]
    if {[dict exists $::masters $twin] && [allowed $twin] && [same_footprint $name $twin]} {
      lappend twins $twin
    }
  }
  set sizes {}
  set own [drive_resistance $name]
  foreach other [dict get $::families $function] {
    if {$other eq $name || [lindex [dict get $::masters $other] 2] ne $vt || ![allowed $other]} {
      continue
    }
    set other_drive [drive_resistance $other]
    if {($side eq "min" && $other_drive > $own) || ($side eq "max" && $other_drive < $own)} {
      if {[same_footprint $name $other]} {
        lappend sizes [list $other $other_drive]
      }
    }
  }
  set sizes [lsort -real -index 1 -[expr {$side eq "min" ? "increasing" : "decreasing"}] $sizes]
  concat $twins [lmap size $sizes { lindex $size 0 }]
}

# SLVT share of the logic cells
set logic_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr logic_count
  if {[string match *_SL $name]} {
    incr slvt_count
  }
}
proc slvt_change {old new} {
  expr {[string match *_SL $new] - [string match *_SL $old]}
}

# carried state: held swaps and dropped ones
set held {}
set dropped [dict create]
if {[file exists $::env(LZP_ECO_STATE)]} {
  set stream [open $::env(LZP_ECO_STATE)]
  foreach line [split [read $stream] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      swap { lappend held [lrange $fields 1 end] }
      dropped { dict set dropped [lrange $fields 1 2] [lindex $fields 3] }
    }
  }
  close $stream
}

# the database as read
set measure_file [open $::env(LZP_ECO_MEASURE) w]
set before [timing_state]
report_state before $before
report_check_types -max_slew -max_capacitance -violators
set measured {}
foreach corner $corners {
  foreach side {max min} {
    foreach end [short_ends $corner $side] {
      lappend measured [get_full_name [$end pin]]
    }
  }
}
if {[info exists ::env(LZP_ECO_PINS)] && [file exists $::env(LZP_ECO_PINS)]} {
  set stream [open $::env(LZP_ECO_PINS)]
  foreach line [split [read $stream] \n] {
    if {$line ne ""} {
      lappend measured [lindex [split $line \t] end]
    }
  }
  close $stream
}

# swaps of earlier sessions, each checked in this mode
set changed 0
foreach swap $held {
  lassign $swap inst_name old new reason endpoint
  replace_cell [get_cells $inst_name] $new
  incr slvt_count [slvt_change $old $new]
}
if {[llength $held] > 0} {
  set applied [timing_state]
  report_state applied $applied
  set kept {}
  foreach swap $held {
    lassign $swap inst_name old new reason endpoint pin
    set harm ""
    foreach corner $corners {
      foreach side {max min} {
        set slack [through_slack $pin $corner $side]
        if {$slack ne "" && $slack * 1e12 < $margin($side)} {
          replace_cell [get_cells $inst_name] $old
          set undone [through_slack $pin $corner $side]
          replace_cell [get_cells $inst_name] $new
          if {$undone eq "" || $undone > $slack} {
            set harm "$check_name($side) at $corner [ps $slack] ps, [ps $undone] ps without it"
          }
        }
      }
    }
    if {$harm ne ""} {
      replace_cell [get_cells $inst_name] $old
      dict set dropped [list $inst_name $new] "breaks $mode: $harm"
      puts "eco $mode drop $inst_name $old -> $new: $harm"
      incr slvt_count [slvt_change $new $old]
      incr changed
    } else {
      lappend kept $swap
    }
  }
  set held $kept
}

# repair by swaps
set current [timing_state]
set given_up [dict create]
if {$fix} {
  for {set pass 1} {$pass <= 20} {incr pass} {
    set targets {}
    foreach corner $corners {
      foreach side {max min} {
        foreach end [short_ends $corner $side] {
          set name [get_full_name [$end pin]]
          if {![dict exists $given_up $corner/$side/$name]} {
            lappend targets [list [$end slack] $corner $side $name]
          }
        }
      }
    }
    if {[llength $targets] == 0} {
      break
    }
    # a path end lives only until the timer's next path search, so the worst one is found again
    lassign [lindex [lsort -real -index 0 $targets] 0] slack corner side end_name
    set end [lindex [find_timing_paths -to [get_pins $end_name] -path_delay $side -scenes $corner -group_path_count 1] 0]
    set start [get_full_name [get_property $end startpoint]]

    # cells of the data path, from the endpoint back to the launching register
    set cells {}
    foreach pin [[$end path] pins] {
      set pin_name [get_full_name $pin]
      if {![$pin is_top_level_port] && $pin_name ne $end_name} {
        set inst_name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {$inst_name ni $cells} {
          lappend cells $inst_name
        }
      }
      if {$pin_name eq $start} {
        break
      }
    }

    set done 0
    foreach inst_name $cells {
      set inst [$block findInst $inst_name]
      set old [[$inst getMaster] getName]
      foreach new [alternatives $old $side] {
        if {[dict exists $dropped [list $inst_name $new]]} {
          continue
        }
        if {($slvt_count + [slvt_change $old $new]) > $::env(LZP_ECO_SLVT_LIMIT) * $logic_count} {
          continue
        }
        set pin [output_pin $inst]
        replace_cell [get_cells $inst_name] $new
        set trial [timing_state]
        set new_slack [lindex [find_timing_paths -to [get_pins $end_name] -path_delay $side -scenes $corner -group_path_count 1] 0]
        set new_slack [expr {$new_slack eq "" ? "" : [$new_slack slack]}]
        if {$new_slack ne "" && $new_slack > $slack + 5e-14 && [no_worse $current $trial] &&
            [total_shortfall $trial] < [total_shortfall $current]} {
          set reason "$check_name($side) at $end_name, $corner [ps $slack] ps"
          lappend held [list $inst_name $old $new $reason $end_name $pin]
          puts "eco $mode swap $inst_name $old -> $new for $reason, now [ps $new_slack] ps"
          incr slvt_count [slvt_change $old $new]
          incr changed
          set current $trial
          set done 1
          break
        }
        replace_cell [get_cells $inst_name] $old
      }
      if {$done} {
        break
      }
    }
    if {!$done} {
      dict set given_up $corner/$side/$end_name 1
      puts "eco $mode no swap helps $end_name ($check_name($side) at $corner, [ps $slack] ps)"
    }
  }
}

# slew and capacitance: a stronger or faster twin of the pin's driver
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$count > 0 && [llength $pins] == 0} {
    error "cannot read the slew and capacitance violators from report_check_types"
  }
  lsort -unique $pins
}

if {$fix} {
  foreach pin_name [electrical_violators] {
    set iterm [$block findITerm $pin_name]
    set driver ""
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
    }
    if {$driver eq ""} {
      puts "eco $mode no driver to swap for the slew or capacitance at $pin_name"
      continue
    }
    set inst_name [$driver getName]
    set old [[$driver getMaster] getName]
    set count [expr {[dict get $current slew] + [dict get $current capacitance]}]
    foreach new [alternatives $old max] {
      if {[dict exists $dropped [list $inst_name $new]] ||
          ($slvt_count + [slvt_change $old $new]) > $::env(LZP_ECO_SLVT_LIMIT) * $logic_count} {
        continue
      }
      replace_cell [get_cells $inst_name] $new
      set trial [timing_state]
      if {[dict get $trial slew] + [dict get $trial capacitance] < $count && [no_worse $current $trial]} {
        set reason "slew or capacitance at $pin_name"
        lappend held [list $inst_name $old $new $reason $pin_name [output_pin $driver]]
        puts "eco $mode swap $inst_name $old -> $new for $reason"
        incr slvt_count [slvt_change $old $new]
        incr changed
        set current $trial
        break
      }
      replace_cell [get_cells $inst_name] $old
    }
  }
}

# the mode after the swaps
set after [timing_state]
report_state after $after
report_check_types -max_slew -max_capacitance -violators

# slack through each change before and after, the swaps undone for the first
set measured [lsort -unique [concat $measured [lmap swap $held { lindex $swap 5 }]]]
foreach swap $held {
  replace_cell [get_cells [lindex $swap 0]] [lindex $swap 1]
}
measure before $measured
foreach swap $held {
  replace_cell [get_cells [lindex $swap 0]] [lindex $swap 2]
}
measure after $measured
close $measure_file
puts [format "eco %s SLVT share %.2f%% (%d of %d)" $mode [expr {100.0 * $slvt_count / $logic_count}] $slvt_count $logic_count]

# what is left short, for the buffer step and the stage's verdict
set stream [open $::env(LZP_ECO_SHORT) w]
foreach corner $corners {
  foreach side {max min} {
    foreach end [short_ends $corner $side] {
      puts $stream [join [list $check_name($side) $corner [ps [$end slack]] [get_full_name [$end pin]]] \t]
    }
  }
}
if {[dict get $after slew] > 0 || [dict get $after capacitance] > 0} {
  puts $stream [join [list electrical all - "slew [dict get $after slew] capacitance [dict get $after capacitance]"] \t]
}
close $stream

set stream [open $::env(LZP_ECO_STATE) w]
foreach swap $held {
  puts $stream [join [concat swap $swap] \t]
}
dict for {key reason} $dropped {
  puts $stream [join [concat dropped $key [list $reason]] \t]
}
close $stream
puts "eco $mode session done: $changed changes, [llength $held] swaps held"
