# usage: tclsh flow/handover_sdc.tcl SOURCE_SDC SLOW_ARRIVALS FAST_ARRIVALS OUTPUT
# The arrival files are written by flow/views.tcl, one line a clock: name, reference pin,
# max and min arrival of its rising edge in ps.

lassign $argv source_sdc slow_file fast_file output
if {[llength $argv] != 4} {
  puts stderr "usage: handover_sdc.tcl SOURCE_SDC SLOW_ARRIVALS FAST_ARRIVALS OUTPUT"
  exit 1
}

proc fail {message} {
  puts stderr "FAIL $message"
  exit 1
}

proc read_arrivals {file} {
  set stream [open $file]
  set found {}
  foreach line [split [string trim [read $stream]] \n] {
    if {[llength $line] != 6} { fail "unparsed arrival line in $file: $line" }
    lassign $line clock pin - max - min
    dict set found $clock [dict create pin $pin max $max min $min]
  }
  close $stream
  return $found
}
set slow [read_arrivals $slow_file]
set fast [read_arrivals $fast_file]

proc number {value} {
  if {![string is double -strict $value]} { return $value }
  set text [format %.3f $value]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text eq "-0" ? "0" : $text}]
}

# evaluation
# The source runs in a child interpreter in which every SDC command only records its words.
# Object queries come back marked, so they are written out again as queries.
set child [interp create]
set recorded {}
proc record {args} {
  lappend ::recorded $args
  return ""
}
proc query {args} {
  return "\x01[list {*}$args]"
}
proc mean_arrival {clock} {
  return [list -clock $clock -reference_pin "\x02$clock"]
}
interp alias $child at_mean_arrival {} mean_arrival
foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
    all_registers} {
  interp alias $child $name {} query $name
}
foreach name {set_units create_clock create_generated_clock set_clock_uncertainty set_case_analysis
    set_driving_cell set_load set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_clock_groups set_input_transition set_max_transition set_max_fanout
    set_max_capacitance set_clock_latency set_propagated_clock set_disable_timing set_drive} {
  interp alias $child $name {} record $name
}
$child eval {rename source {}}

proc word {value} {
  if {[string index $value 0] eq "\x01"} {
    return "\[[string range $value 1 end]\]"
  }
  if {[string is double -strict $value]} {
    return [number $value]
  }
  return [list $value]
}

# port delays
# A delay against a reference register counts from that register's clock arrival. At the
# clock pin the arrival is added to an input delay and taken from an output delay, the
# late one for max delays and the early one for min delays, as the timer takes it.
proc port_delay {command words} {
  set flags {}
  set positional {}
  set clock ""
  set reference ""
  for {set index 0} {$index < [llength $words]} {incr index} {
    set item [lindex $words $index]
    switch -- $item {
      -clock { set clock [lindex $words [incr index]] }
      -reference_pin { set reference [lindex $words [incr index]] }
      default {
        if {[string index $item 0] eq "-" && ![string is double -strict $item]} {
          lappend flags $item
        } else {
          lappend positional $item
        }
      }
    }
  }
  if {[llength $positional] != 2} { fail "$command with [llength $positional] values: $words" }
  lassign $positional delay objects
  if {$reference ne ""} {
    set side [expr {"-max" in $flags ? "max" : ("-min" in $flags ? "min" : "")}]
    if {$side eq "" || ("-max" in $flags && "-min" in $flags)} {
      fail "$command against a reference register needs exactly one of -max and -min: $words"
    }
    set reference_clock [string range $reference 1 end]
    if {$reference_clock ne $clock} { fail "$command references $reference_clock for clock $clock" }
    set corner [expr {$side eq "max" ? $::slow : $::fast}]
    if {![dict exists $corner $clock]} { fail "no arrival of $clock" }
    set arrival [dict get $corner $clock $side]
    set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
  }
  set line [list $command]
  if {$clock ne ""} { lappend line -clock [word $clock] }
  foreach flag $flags { lappend line $flag }
  lappend line [number $delay] [word $objects]
  return [join $line]
}

set stream [open $source_sdc]
set lines [split [read $stream] \n]
close $stream
if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }

set body {}
set pending ""
foreach line $lines {
  if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend body $line
    continue
  }
  append pending $line \n
  if {![info complete $pending]} { continue }
  set command [string trim $pending]
  set pending ""
  regexp {^(\S+)} $command -> name
  if {$name eq "source"} {
    if {$command ne "source /opt/signoff/sdc.tcl"} { fail "sources an unknown file: $command" }
    continue
  }
  if {$name eq "set"} {
    $child eval $command
    continue
  }
  set ::recorded {}
  $child eval $command
  if {[llength $::recorded] != 1} { fail "[llength $::recorded] constraints from one command: $command" }
  set words [lindex $::recorded 0]
  set name [lindex $words 0]
  if {$name eq "set_input_delay" || $name eq "set_output_delay"} {
    lappend body [port_delay $name [lrange $words 1 end]]
  } else {
    lappend body [join [lmap item $words {word $item}]]
  }
}
if {$pending ne ""} { fail "incomplete command at the end of $source_sdc" }
foreach line $body {
  if {[string first \x01 $line] >= 0 || [string first \x02 $line] >= 0} { fail "unresolved query: $line" }
}

# drop blank runs left by removed lines
set text [regsub -all {\n{3,}} [join $body \n] "\n\n"]

set header [list "# generated by flow/handover_sdc.tcl (make views) from $source_sdc" \
  "# Every value is resolved. Port delays count from the clock edge at the slice's clock pins," \
  "# with the late clock arrival at the source's reference register at the slow corner in max" \
  "# delays and the early one at the fast corner in min delays:"]
foreach clock [lsort [dict keys $slow]] {
  lappend header [format "#   %s at %s: slow %s to %s ps, fast %s to %s ps" $clock [dict get $slow $clock pin] \
    [dict get $slow $clock min] [dict get $slow $clock max] [dict get $fast $clock min] [dict get $fast $clock max]]
}
set stream [open $output w]
puts $stream [join $header \n]
puts $stream [string trimright $text \n]
close $stream
