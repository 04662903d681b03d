source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] scripts sram_clock.tcl]

foreach name {LZP_CLOCK_ODB LZP_CLOCK_SDC LZP_CLOCK_CORNER LZP_CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "FAIL setting $name is missing"
    exit 1
  }
}
foreach file [list $::env(LZP_CLOCK_ODB) $::env(LZP_CLOCK_SDC)] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}
if {$::env(CORNERS) != $::env(LZP_CLOCK_CORNER)} {
  puts "FAIL the flow loads corners '$::env(CORNERS)', not only $::env(LZP_CLOCK_CORNER)"
  exit 1
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LZP_CLOCK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(LZP_CLOCK_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics when given, else the placement estimate
set spef [expr {[info exists ::env(LZP_CLOCK_SPEF)] ? $::env(LZP_CLOCK_SPEF) : ""}]
if {$spef != ""} {
  if {![file exists $spef]} {
    puts "FAIL no file $spef"
    exit 1
  }
  read_spef $spef
  set source "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

# sinks by clock and kind; a register whose clock pin a tie cell drives is a spare cell, which
# is no clock sink until a metal change uses it, and is only counted
proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set block [ord::get_db_block]
set arrivals [dict create]
set tied {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile* $master]} {
    set pins {rclk wclk}
    set kind sram
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    set pins {CLK}
    set kind register
  } elseif {[string match ICG* $master]} {
    set pins {CLK}
    set kind gate
  } else {
    continue
  }
  foreach pin $pins {
    set net [[$inst findITerm $pin] getNet]
    if {$net == "NULL"} {
      puts "FAIL [$inst getName]/$pin has no clock"
      exit 1
    }
    if {$kind == "register" && [tied_net $net]} {
      lappend tied [$inst getName]
      continue
    }
    lassign [sram_clock_root $net] port gated
    if {$port == ""} {
      puts "FAIL no clock port behind [$inst getName]/$pin"
      exit 1
    }
    if {$kind == "register"} {
      set group [expr {$gated ? "gated registers" : "ungated registers"}]
    } elseif {$kind == "gate"} {
      set group "clock gates"
    } else {
      set group "SRAM clock pins"
    }
    set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL no arrival at [$inst getName]/$pin"
      exit 1
    }
    dict lappend arrivals "$port/$group" [list $arrival [$inst getName]/$pin]
    if {$kind != "gate"} {
      dict lappend arrivals "$port/all sinks" [list $arrival [$inst getName]/$pin]
    }
  }
}

set out [open $::env(LZP_CLOCK_REPORT) w]
puts $out "corner $::env(LZP_CLOCK_CORNER), parasitics $source, rising edge, late arrival in ps, all sinks without the clock gates"
puts $out [format "%-6s %-18s %6s %8s %8s %8s %8s  %s" clock group sinks min mean max spread latest]
foreach port {clk hclk} {
  if {![dict exists $arrivals "$port/all sinks"]} {
    puts "FAIL no sink on $port"
    exit 1
  }
  foreach group {"ungated registers" "gated registers" "SRAM clock pins" "clock gates" "all sinks"} {
    if {![dict exists $arrivals "$port/$group"]} {
      puts $out [format "%-6s %-18s %6d" $port $group 0]
      continue
    }
    set list [lsort -real -index 0 [dict get $arrivals "$port/$group"]]
    set sum 0.0
    foreach entry $list {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    set low [lindex $list 0 0]
    set high [lindex $list end 0]
    puts $out [format "%-6s %-18s %6d %8.1f %8.1f %8.1f %8.1f  %s" $port $group [llength $list] \
      $low [expr {$sum / [llength $list]}] $high [expr {$high - $low}] [lindex $list end 1]]
  }
}

# SRAM inputs against their launching registers
# For each SRAM data, address and enable input, the worst hold path names the register
# that launches it; the offset is the SRAM clock pin's arrival less that register's.
puts $out ""
puts $out "SRAM inputs: clock offset of the SRAM against the register that launches the worst hold path, in ps"
puts $out [format "%-36s %6s %8s %8s %8s %8s  %s" sram inputs "min off" "mean off" "max off" "min hold" "worst input"]
set sram_offsets {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  set offsets {}
  set worst_hold ""
  set worst_pin ""
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin_name in {rclk wclk}} {
      continue
    }
    set pin [get_pins [$inst getName]/$pin_name]
    set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
    if {$path == ""} {
      continue
    }
    # read the path end at once: a later arrival query can free it
    set start [get_property $path startpoint]
    set slack [get_property $path slack]
    set capture [get_property [get_pins [$inst getName]/[expr {[string match r* $pin_name] ? "rclk" : "wclk"}]] arrival_max_rise]
    # the startpoint is the register's output; its clock pin gives the launch
    set launch_pin [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
    if {$launch_pin == ""} {
      puts "FAIL the worst hold path to [$inst getName]/$pin_name starts at [get_full_name $start], not at a register"
      exit 1
    }
    set launch [get_property $launch_pin arrival_max_rise]
    if {![string is double -strict $launch] || ![string is double -strict $capture]} {
      puts "FAIL no clock arrival for [$inst getName]/$pin_name"
      exit 1
    }
    lappend offsets [expr {$capture - $launch}]
    if {$worst_hold == "" || $slack < $worst_hold} {
      set worst_hold $slack
      set worst_pin "$pin_name from [get_full_name $start]"
    }
  }
  if {[llength $offsets] == 0} {
    puts "FAIL no timed input at [$inst getName]"
    exit 1
  }
  set offsets [lsort -real $offsets]
  set sum 0.0
  foreach value $offsets {
    set sum [expr {$sum + $value}]
  }
  lappend sram_offsets [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f  %s" [$inst getName] [llength $offsets] \
    [lindex $offsets 0] [expr {$sum / [llength $offsets]}] [lindex $offsets end] $worst_hold $worst_pin]
}
if {[llength $sram_offsets] != 8} {
  puts "FAIL found [llength $sram_offsets] SRAMs, not 8"
  exit 1
}
foreach line [lsort $sram_offsets] {
  puts $out $line
}
puts $out ""
puts $out "registers with a tied clock pin (spare cells, no clock sink), left out above: [llength $tied]"
close $out
puts [exec cat $::env(LZP_CLOCK_REPORT)]
puts "clock report written"
