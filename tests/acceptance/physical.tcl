proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) == ""} {
      puts "FAIL setting $name is missing"
      exit 1
    }
    if {$name != "LZP_ACCEPT_OUT" && ![file exists $::env($name)]} {
      puts "FAIL no file $::env($name)"
      exit 1
    }
  }
}
require {LZP_ACCEPT_TECH_LEF LZP_ACCEPT_LEF LZP_ACCEPT_OUT}
set out $::env(LZP_ACCEPT_OUT)
file mkdir $out

read_lef $::env(LZP_ACCEPT_TECH_LEF)
read_lef $::env(LZP_ACCEPT_LEF)
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster lzp_slice]
if {$master == "NULL"} {
  puts "FAIL the abstract holds no macro lzp_slice"
  exit 1
}
proc microns {value} {
  return [expr {double($value) / [[ord::get_db] getDbuPerMicron]}]
}
proc dbu {value} {
  return [expr {round($value * [[ord::get_db] getDbuPerMicron])}]
}

# outline of release 1.1, as the top's floorplan reserves it
set outline_width 233.28
set outline_height 116.64
set notch_x 139.968
set notch_y 63.72
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
if {abs($width - $outline_width) > 0.001 || abs($height - $outline_height) > 0.001} {
  puts "FAIL the abstract is $width x $height um, not $outline_width x $outline_height um"
  exit 1
}

# notch check
# the notch runs from its inner corner to the north-east corner of the box; every shape
# of the abstract, pin or obstruction, must stay out of it
set notch [list [dbu $notch_x] [dbu $notch_y] [$master getWidth] [$master getHeight]]
proc in_notch {box} {
  lassign $::notch x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}
set intruders {}
set shapes 0
foreach obstruction [$master getObstructions] {
  incr shapes
  if {[in_notch $obstruction]} {
    set layer [$obstruction getTechLayer]
    lappend intruders "obstruction on [expr {$layer == "NULL" ? "a via layer" : [$layer getName]}]\
      ([microns [$obstruction xMin]] [microns [$obstruction yMin]] [microns [$obstruction xMax]] [microns [$obstruction yMax]])"
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      if {[in_notch $box]} {
        lappend intruders "pin [$mterm getName] ([microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]])"
      }
    }
  }
}
puts "notch check: $shapes shapes of the abstract, [llength $intruders] in the notch"
if {[llength $intruders]} {
  foreach line [lrange $intruders 0 19] {
    puts "  $line"
  }
  puts "FAIL the notch holds [llength $intruders] of the abstract's shapes"
  exit 1
}
if {[info exists ::env(LZP_ACCEPT_NOTCH_ONLY)] && $::env(LZP_ACCEPT_NOTCH_ONLY) == 1} {
  puts "notch check passed"
  exit 0
}

# top die with the slice as a fixed macro
require {LZP_ACCEPT_TOP LZP_ACCEPT_TRACKS}
# the slice's origin is a multiple of 8.64 um, the common multiple of every layer's track
# pitch, so its pins stay on the top's tracks
read_verilog $::env(LZP_ACCEPT_TOP)
link_design lzp_top
set block [ord::get_db_block]
set die_width 400.0
set die_height 250.0
set slice_x 69.12
set slice_y 60.48
$block setDieArea [odb::new_Rect [dbu 0] [dbu 0] [dbu $die_width] [dbu $die_height]]
source $::env(LZP_ACCEPT_TRACKS)
set slice [$block findInst u_slice]
$slice setOrigin [dbu $slice_x] [dbu $slice_y]
$slice setPlacementStatus FIRM

# history buffer
# the match finder's history buffer fills the notch except for a strip along its west and
# south edges, which stands for the match finder's side of the candidate links
set strip [expr {[info exists ::env(LZP_ACCEPT_STRIP)] ? $::env(LZP_ACCEPT_STRIP) : 8.0}]
set buffer [list [expr {$slice_x + $notch_x + $strip}] [expr {$slice_y + $notch_y + $strip}] \
  [expr {$slice_x + $width}] [expr {$slice_y + $height}]]
foreach layer [$tech getLayers] {
  if {[$layer getType] != "ROUTING"} {
    continue
  }
  odb::dbObstruction_create $block $layer {*}[lmap value $buffer {dbu $value}]
}
puts "history buffer blockage ([join $buffer { }]) um on every routing layer, link strip $strip um"

# top ports, each on the die edge nearest its slice pin
set sides {left {} right {} bottom {} top {}}
foreach iterm [$slice getITerms] {
  set net [$iterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list [list left $x] [list right [expr {$die_width - $x}]] \
    [list bottom $y] [list top [expr {$die_height - $y}]]]
  set side [lindex [lsort -real -index 1 $distances] 0 0]
  dict lappend sides $side [$net getName]
}
dict for {side names} $sides {
  puts "ports on the $side edge: [llength $names]"
  if {[llength $names]} {
    set_io_pin_constraint -pin_names $names -region $side:*
  }
}
place_pins -hor_layers M4 -ver_layers M5

# routing
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $out/drc.rpt -verbose 1 -droute_end_iter 64
write_db $out/routed.odb

# results
# beyond the router's markers, each net's wire must reach both its top port and its slice pin
if {![file exists $out/drc.rpt]} {
  puts "FAIL the router wrote no marker report"
  exit 1
}
set markers [drt::detailed_route_num_drvs]
proc reach {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set xs {}
  set ys {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
proc touches {extent box} {
  lassign $extent x0 y0 x1 y1
  return [expr {$x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]}]
}
set unrouted {}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] != "SIGNAL"} {
    continue
  }
  incr nets
  set wire [$net getWire]
  set extent [expr {$wire == "NULL" ? {} : [reach $wire]}]
  set reached [llength $extent]
  foreach term [concat [$net getBTerms] [$net getITerms]] {
    if {$reached && ![touches $extent [$term getBBox]]} {
      set reached 0
    }
  }
  if {!$reached} {
    lappend unrouted [$net getName]
  }
}
puts "routed [expr {$nets - [llength $unrouted]}] of $nets nets, [llength $unrouted] not reaching both ends, $markers markers"
if {[llength $unrouted]} {
  puts "not routed: [lrange $unrouted 0 19]"
}
if {[llength $unrouted] || $markers} {
  puts "FAIL the top did not route to every pin of the slice without a marker"
  exit 1
}
puts "physical check passed"
