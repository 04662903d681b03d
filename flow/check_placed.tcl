source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] scripts floorplan_plan.tcl]

foreach name {LZP_CHECK_ODB LZP_CHECK_SDC} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "FAIL setting $name is missing"
    exit 1
  }
}
foreach file [list $::env(LZP_CHECK_ODB) {*}$::env(LZP_CHECK_SDC)] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LZP_CHECK_ODB)

set block [ord::get_db_block]
set passed 0
set failed 0

proc result {ok message} {
  if {$ok} {
    incr ::passed
    puts "pass  $message"
  } else {
    incr ::failed
    puts "FAIL  $message"
  }
}

# timing messages of a command, as printed by the logger
proc sta_messages {command} {
  utl::teeStringBegin
  set status [catch {uplevel #0 $command} message]
  set log [utl::teeStringEnd]
  set lines [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-.*$} $log]
  if {$status} {
    lappend lines "error: $message"
  }
  return $lines
}

# constraints of every mode: each query matches something, and every endpoint is constrained
foreach sdc $::env(LZP_CHECK_SDC) {
  set mode [file tail $sdc]
  sta::clear_sta
  set messages [sta_messages [list read_sdc $sdc]]
  result [expr {[llength $messages] == 0}] \
    "$mode read without a warning ([llength $messages] found: [lrange $messages 0 2])"
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set report [string trim [utl::teeStringEnd]]
  set lines [expr {$report == "" ? 0 : [llength [split $report "\n"]]}]
  result [expr {$lines == 0}] "$mode check_setup clean ($lines lines: [lrange [split $report "\n"] 0 3])"
}

# supplies: every supply pin of every instance is on a supply net of its kind
set loose {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type || ![$net isSpecial]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {$supply_pins > 0 && [llength $loose] == 0}] \
  "$supply_pins supply pins, [llength $loose] not on a supply net of their kind: [lrange $loose 0 3]"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set ok [expr {$net != "NULL" && [llength [$net getSWires]] > 0 && [llength [$net getBTerms]] > 0}]
  result $ok "$net_name has a grid and a block pin"
}

# macros: fixed, inside the L core, on the manufacturing grid and the rows, clear of each other
set outline [plan_outline]
set core_boxes [plan_core_boxes $outline]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] > 0}] "[llength $macros] macros found"
foreach inst $macros {
  set box [$inst getBBox]
  set um [list [plan_um [$box xMin]] [plan_um [$box yMin]] [plan_um [$box xMax]] [plan_um [$box yMax]]]
  set in_core 0
  foreach core_box $core_boxes {
    if {[plan_overlap $um $core_box] >= [plan_overlap $um $um] - 1e-6} {
      set in_core 1
    }
  }
  set on_grid [expr {([$box yMin] - [$core yMin]) % $row_height == 0 && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set overlaps {}
  foreach other $macros {
    if {$other != $inst && [plan_overlap $um [lmap value [list [[$other getBBox] xMin] [[$other getBBox] yMin] \
        [[$other getBBox] xMax] [[$other getBBox] yMax]] {plan_um $value}]] > 0} {
      lappend overlaps [$other getName]
    }
  }
  result [expr {[$inst isFixed] && $in_core && $on_grid && [llength $overlaps] == 0}] \
    "[$inst getName] [$inst getPlacementStatus] [$inst getOrient] at ([format %.3f [lindex $um 0]], [format %.3f [lindex $um 1]]): in core $in_core, on grid $on_grid, overlaps [expr {[llength $overlaps] ? $overlaps : "none"}]"
}

# every standard cell has a place
set unplaced [lmap inst [$block getInsts] {
  if {[$inst isPlaced]} continue
  $inst getName
}]
result [expr {[llength $unplaced] == 0}] "[llength $unplaced] instances unplaced: [lrange $unplaced 0 3]"

# the macros and the fixed cells alone pass the legality check: the standard cells are not
# legal yet after global placement, so they are removed for it and the database is not written
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    odb::dbInst_destroy $inst
  }
}
set status [catch {check_placement -verbose} message]
result [expr {!$status}] "check_placement of macros and fixed cells: [expr {$status ? $message : "clean"}]"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
