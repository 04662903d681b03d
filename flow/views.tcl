source $::env(SCRIPTS_DIR)/util.tcl

foreach name {LZP_VIEW_ODB LZP_VIEW_SDC LZP_VIEW_SPEF LZP_VIEW_CORNER LZP_VIEW_TASK LZP_VIEW_DIR LZP_VIEW_WORK} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "FAIL setting $name is missing"
    exit 1
  }
}
set view_corner $::env(LZP_VIEW_CORNER)
set task $::env(LZP_VIEW_TASK)
set mode [lindex [split [file tail $::env(LZP_VIEW_SDC)] .] 1]
if {$mode ni {func shift}} {
  puts "FAIL no mode func or shift in the name of $::env(LZP_VIEW_SDC)"
  exit 1
}
if {$::env(CORNERS) != $view_corner} {
  puts "FAIL the flow loads corners '$::env(CORNERS)', not only $view_corner"
  exit 1
}
foreach file [list $::env(LZP_VIEW_ODB) $::env(LZP_VIEW_SDC) $::env(LZP_VIEW_SPEF)] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}
file mkdir $::env(LZP_VIEW_WORK) $::env(LZP_VIEW_DIR)

# the model must not carry the budget's input driver, which the top adds again
# set_drive 0 leaves a driving cell in place in OpenSTA, so the model's session reads the
# SDC without its set_driving_cell lines
set sdc $::env(LZP_VIEW_SDC)
if {$task == "model"} {
  set stream [open $sdc]
  set lines [split [read $stream] \n]
  close $stream
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  set dropped [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}]
  if {![llength $dropped] || [llength [lsearch -all -inline -regexp $dropped {\\\s*$}]]} {
    puts "FAIL no single-line set_driving_cell to leave out of $sdc"
    exit 1
  }
  set sdc $::env(LZP_VIEW_WORK)/[file rootname [file tail $sdc]].undriven.sdc
  set stream [open $sdc w]
  puts -nonewline $stream [join $kept \n]
  close $stream
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LZP_VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
# the extraction comes before the SDC, whose port budgets pick their reference register by
# its clock arrival, and again after it, since a load set later is timed wrongly until then;
# with the SDC first, the func SDC's clk budgets counted from another register, 2.7 ps off (r14)
read_spef $::env(LZP_VIEW_SPEF)
read_sdc $sdc
set_propagated_clock [all_clocks]

# the undriven inputs take the slew that the budget's driver gives them in the arrival session,
# since the model's input checks are single values taken at that slew; with an ideal slew the
# slow model gave scan_in[1], which drives 40 um of wire, 11.9 ps more setup slack than flat
# timing (r18)
if {$task == "model"} {
  set slews $::env(LZP_VIEW_WORK)/slews_${view_corner}_$mode.txt
  if {![file exists $slews]} {
    puts "FAIL no input slews $slews from the arrival session"
    exit 1
  }
  set stream [open $slews]
  set count 0
  foreach line [split [string trim [read $stream]] \n] {
    if {[llength $line] != 5 || [llength [get_ports -quiet [lindex $line 0]]] != 1} {
      puts "FAIL unreadable line in $slews: $line"
      exit 1
    }
    lassign $line name max_rise max_fall min_rise min_fall
    set port [get_ports $name]
    set_input_transition -max -rise $max_rise $port
    set_input_transition -max -fall $max_fall $port
    set_input_transition -min -rise $min_rise $port
    set_input_transition -min -fall $min_fall $port
    incr count
  }
  close $stream
  puts "input slews of the budget's driver set on $count inputs"
}
read_spef $::env(LZP_VIEW_SPEF)

if {$task == "arrival"} {
  # clock arrival at each port budget's reference register, with the budget's driver, as
  # the source SDC times it; the handed-over SDC puts these figures in place of the reference
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set arrivals {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [string range $key 0 [expr {[string first , $key] - 1}]]
    set label [string range $key [expr {[string first , $key] + 1}] end]
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    set line [list $clock $label]
    foreach side {max min} {
      set found [::clock_arrival::edges $vertex rise $side]
      set time [dict get $found [list $clock $view_corner rise]]
      lappend line $side [format %.3f [sta::time_sta_ui $time]]
    }
    lappend arrivals $line
  }
  if {[llength $arrivals] != [llength [all_clocks]]} {
    puts "FAIL [llength $arrivals] reference registers for [llength [all_clocks]] clocks: $arrivals"
    exit 1
  }
  set stream [open $::env(LZP_VIEW_WORK)/arrival_${view_corner}_$mode.txt w]
  puts $stream [join $arrivals \n]
  close $stream

  # slew at each data input with the budget's driver, which the model session sets on its
  # undriven inputs
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set stream [open $::env(LZP_VIEW_WORK)/slews_${view_corner}_$mode.txt w]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set line [list $name]
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      lappend line [format %.3f [get_property $port $property]]
    }
    puts $stream $line
  }
  close $stream
  puts "views written"
  exit 0
}

# timing model
# write_timing_model sets the derates aside and writes one clock-to-output arc from the late
# paths only. The model is therefore built on delays that carry the derates already (an SDF of
# the session's own delays, scaled as the constraints derate them and read back), and the
# early model for hold analysis gets the clock-to-output arcs of the early paths.
set derates {}
set stream [open $sdc]
set sdc_lines [split [read $stream] \n]
close $stream
foreach line $sdc_lines {
  if {![regexp {^\s*set_timing_derate\s} $line]} {
    continue
  }
  if {![regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*(\[get_lib_cells\s+(\S+)\])?\s*$} \
         $line -> side factor kind -> pattern]} {
    puts "FAIL set_timing_derate in a form the model session does not scale: $line"
    exit 1
  }
  if {$pattern == ""} {
    set key $kind
  } elseif {$kind == "cell" && [regexp {^(?:\*/)?([A-Za-z0-9_]+)$} $pattern -> key]} {
  } else {
    puts "FAIL set_timing_derate on objects the model session does not scale: $line"
    exit 1
  }
  dict set derates $key $side $factor
}
foreach key [dict keys $derates] {
  if {![dict exists $derates $key early] || ![dict exists $derates $key late]} {
    puts "FAIL no early and late derate for $key in $sdc"
    exit 1
  }
}
foreach key {cell net} {
  if {![dict exists $derates $key]} {
    dict set derates $key {early 1.0 late 1.0}
  }
}
puts "derates scaled into the model: $derates"

# the builder drops the output loads, so the delays are taken without them too
set_load 0 [all_outputs]

proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {abs($slack) < 1e20} {
        dict set slacks "[get_full_name $port] $side" $slack
      }
    }
  }
  return $slacks
}
set derated_slacks [port_slacks]

# derated delays
# IOPATH lines without a condition annotate every parallel arc of the pin pair, and the
# reader misses some conditional lines, so each such line carries the earliest and latest
# value of its group; timing checks are left to the delay calculator
# an empty triple, (), stays empty
set triple_pattern {\((?:(-?[0-9.]+):-?[0-9.]*:(-?[0-9.]+))?\)}
proc scale_triples {line early late} {
  set values {}
  foreach {- low high} [regexp -all -inline $::triple_pattern $line] {
    if {$low == ""} {
      lappend values "" ""
    } else {
      lappend values [expr {$low * $early}] [expr {$high * $late}]
    }
  }
  return $values
}
proc write_triples {line values} {
  set index 0
  set result ""
  set last 0
  foreach {range - -} [regexp -all -inline -indices $::triple_pattern $line] {
    lassign $range from to
    append result [string range $line $last [expr {$from - 1}]]
    lassign [lrange $values $index [expr {$index + 1}]] low high
    append result [expr {$low == "" ? "()" : [format "(%.4f::%.4f)" $low $high]}]
    incr index 2
    set last [expr {$to + 1}]
  }
  return "$result[string range $line $last end]"
}
proc write_cell {out type lines derates} {
  set key [expr {[dict exists $derates $type] ? $type : "cell"}]
  set early [dict get $derates $key early]
  set late [dict get $derates $key late]
  set net_early [dict get $derates net early]
  set net_late [dict get $derates net late]
  set merged {}
  set conditional 0
  set entries {}
  foreach line $lines {
    if {[regexp {^\s*\(COND\s} $line] && ![regexp {\(IOPATH\s} $line]} {
      set conditional 1
      lappend entries [list plain $line]
      continue
    }
    if {[regexp {\(IOPATH\s+(\([a-z]+edge\s+\S+\)|\S+)\s+(\S+)\s} $line -> from to]} {
      set values [scale_triples $line $early $late]
      set pair "$from $to"
      if {[dict exists $merged $pair]} {
        set old [dict get $merged $pair]
        set combined {}
        for {set index 0} {$index < max([llength $old], [llength $values])} {incr index} {
          set previous [lindex $old $index]
          set value [lindex $values $index]
          if {$previous == "" || $value == ""} {
            lappend combined [expr {$previous == "" ? $value : $previous}]
          } else {
            lappend combined [expr {$index % 2 ? max($previous, $value) : min($previous, $value)}]
          }
        }
        dict set merged $pair $combined
      } else {
        dict set merged $pair $values
      }
      lappend entries [list [expr {$conditional ? "conditional" : "default"}] $line $pair $values]
      set conditional 0
      continue
    }
    if {[regexp {\(INTERCONNECT\s} $line]} {
      lappend entries [list plain [write_triples $line [scale_triples $line $net_early $net_late]]]
      continue
    }
    lappend entries [list plain $line]
  }
  foreach entry $entries {
    lassign $entry kind line pair values
    if {$kind == "plain"} {
      puts $out $line
    } elseif {$kind == "default"} {
      puts $out [write_triples $line [dict get $merged $pair]]
    } else {
      puts $out [write_triples $line $values]
    }
  }
}

set raw_sdf $::env(LZP_VIEW_WORK)/lzp_slice_${mode}_$view_corner.sdf
set derated_sdf $::env(LZP_VIEW_WORK)/lzp_slice_${mode}_${view_corner}_derated.sdf
write_sdf -digits 4 -no_timestamp $raw_sdf
set in [open $raw_sdf]
set out [open $derated_sdf w]
set type ""
set block {}
set in_delay 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*\(CELLTYPE\s+"([^"]+)"\)} $line -> type]} {
    puts $out $line
  } elseif {[regexp {^\s*\(TIMINGCHECK\s*$} $line]} {
    set depth 1
    while {$depth > 0 && [gets $in line] >= 0} {
      incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
    }
  } elseif {[regexp {^\s*\(ABSOLUTE\s*$} $line]} {
    puts $out $line
    set in_delay 1
    set block {}
  } elseif {$in_delay && [regexp {^\s*\)\s*$} $line]} {
    write_cell $out $type $block $derates
    puts $out $line
    set in_delay 0
  } elseif {$in_delay} {
    lappend block $line
  } else {
    puts $out $line
  }
}
close $in
close $out
read_sdf $derated_sdf
unset_timing_derate
file delete $raw_sdf $derated_sdf

# the annotated session must time every port as the derated one did
set worst 0.0
set worst_key ""
set annotated_slacks [port_slacks]
if {[lsort [dict keys $annotated_slacks]] != [lsort [dict keys $derated_slacks]]} {
  puts "FAIL the annotated session times other port checks than the derated one"
  exit 1
}
dict for {key slack} $derated_slacks {
  set difference [expr {abs([dict get $annotated_slacks $key] - $slack)}]
  if {$difference > $worst} {
    set worst $difference
    set worst_key $key
  }
}
puts [format "annotated delays: %d port checks, largest difference %.4f ps from the derated timing %s" \
  [dict size $derated_slacks] $worst $worst_key]
if {$worst > 0.05} {
  puts "FAIL the annotated delays do not reproduce the derated timing"
  exit 1
}

# write_timing_model would include the source latency
set_clock_latency -source 0 [all_clocks]

# early and late clock-to-output of each output, from the launching clock edge
set shifts {}
foreach port [get_ports *] {
  if {[get_property $port direction] != "output"} {
    continue
  }
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set times {}
    foreach side {max min} {
      set ends [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1]
      if {![llength $ends]} {
        break
      }
      set end [lindex $ends 0]
      if {[get_property $end startpoint_clock] == ""} {
        break
      }
      lappend times [get_property [lindex [get_property $end points] end] arrival]
    }
    if {[llength $times] == 2} {
      dict set shifts $name $rf [expr {[lindex $times 1] - [lindex $times 0]}]
    }
  }
}

# the func models keep the design's name, and the shift models get a library name of their
# own, so that a top can load the models of both modes side by side
set library [expr {$mode == "func" ? "lzp_slice" : "lzp_slice_$mode"}]
set model $::env(LZP_VIEW_DIR)/${library}_$view_corner.lib
write_timing_model -library_name $library $model.raw
set stream [open $model.raw]
set text [read $stream]
close $stream
file delete $model.raw
set stream [open $model w]
puts $stream "/* generated by flow/views.tcl (make views): timing model of lzp_slice in the $mode mode at the $view_corner corner, inputs undriven with the budget driver's slews, derated delays, late clock-to-output */"
puts -nonewline $stream $text
close $stream

# early model
# the same model with each clock-to-output table moved by the early path's difference
# from the late one, for the top's minimum (hold) analysis
set output {}
set pin ""
set depth 0
set arc_depth -1
set arcs 0
set renamed 0
set lines [split $text \n]
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  # a library name of its own, so that a top can load both models
  if {[regsub "^library\\s*\\(\\s*$library\\s*\\)" $line "library (${library}_early)" line]} {
    incr renamed
  }
  regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin
  if {[regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line]} {
    if {![dict exists $shifts $pin rise] || ![dict exists $shifts $pin fall]} {
      puts "FAIL no early and late clock-to-output of $pin"
      exit 1
    }
    incr arcs
    set arc_depth $depth
  }
  if {$arc_depth >= 0 && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head values tail] \
        && [regexp {^\s*cell_(rise|fall)\(} [lindex $lines [expr {$index - 2}]] -> rf]} {
    set shift [dict get $shifts $pin $rf]
    set line $head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]$tail
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth < $arc_depth} {
    set arc_depth -1
  }
  lappend output $line
}
if {$renamed != 1} {
  puts "FAIL the model does not begin with library ($library)"
  exit 1
}
if {$arcs != [dict size $shifts]} {
  puts "FAIL $arcs clock-to-output arcs in the model, [dict size $shifts] outputs with early and late paths"
  exit 1
}
set early_model $::env(LZP_VIEW_DIR)/${library}_${view_corner}_early.lib
set stream [open $early_model w]
puts $stream "/* generated by flow/views.tcl (make views): early timing model of lzp_slice in the $mode mode at the $view_corner corner for minimum analysis, inputs undriven with the budget driver's slews, derated delays, early clock-to-output */"
puts -nonewline $stream [join $output \n]
close $stream
set spread [lmap value [concat {*}[lmap {pin rf} $shifts {dict values $rf}]] {expr {-$value}}]
puts [format "early model: %d clock-to-output arcs %.1f to %.1f ps earlier than the late ones" \
  $arcs [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

if {$view_corner != "slow" || $mode != "func"} {
  puts "views written"
  exit 0
}

# abstract
# write_abstract_lef -bloat_occupied_layers covers the whole bounding box on every layer, notch
# included, so its obstructions are replaced by the L's two rectangles on each of its layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vector [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$vector size]} {incr index} {
  set point [$vector get $index]
  set pair [list [$point getX] [$point getY]]
  if {[lsearch -exact $points $pair] < 0} {
    lappend points $pair
  }
}
set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
if {[llength $points] != 6 || [llength $xs] != 3 || [llength $ys] != 3} {
  puts "FAIL the die is not an L: $points"
  exit 1
}
lassign $xs x0 notch_x x1
lassign $ys y0 notch_y y1
if {[lsearch -exact $points [list $x1 $y1]] >= 0 || [lsearch -exact $points [list $notch_x $notch_y]] < 0} {
  puts "FAIL the die's notch is not at its north-east corner: $points"
  exit 1
}
set rectangles [list [list $x0 $y0 $x1 $notch_y] [list $x0 $notch_y $notch_x $y1]]

set abstract $::env(LZP_VIEW_DIR)/lzp_slice.lef
write_abstract_lef -bloat_occupied_layers $abstract.raw
set stream [open $abstract.raw]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
file delete $abstract.raw

set site [[lindex [$block getRows] 0] getSite]
set box "[expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]"
set output [list "# generated by flow/views.tcl (make views): abstract of lzp_slice, obstructions over the L only"]
set in_obstruction 0
set layers {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
    lappend output $line
    continue
  }
  if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    lappend output $line
    continue
  }
  if {$in_obstruction} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend layers $layer
      lappend output $line
      foreach rectangle $rectangles {
        lappend output [format "     RECT  %s ;" [join [lmap value $rectangle {expr {double($value) / $dbu}}]]]
      }
    } elseif {[regexp {^\s*RECT\s+(.*\S)\s*;} $line -> values]} {
      if {[join [lmap value $values {expr {double($value)}}]] != $box} {
        puts "FAIL write_abstract_lef wrote an obstruction other than the bounding box: $line"
        exit 1
      }
    } else {
      puts "FAIL unexpected line in the abstract's obstructions: $line"
      exit 1
    }
    continue
  }
  lappend output $line
  if {[regexp {^\s*SIZE\s} $line]} {
    lappend output "  SITE [$site getName] ;"
  }
}
if {![llength $layers]} {
  puts "FAIL the abstract has no obstructions to replace"
  exit 1
}
set stream [open $abstract w]
puts $stream [join $output \n]
close $stream
puts "abstract obstructions over the L on [llength $layers] layers: $layers"

write_verilog $::env(LZP_VIEW_DIR)/lzp_slice.v
puts "views written"
