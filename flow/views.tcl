source $::env(SCRIPTS_DIR)/util.tcl

foreach name {LZP_VIEW_ODB LZP_VIEW_SDC LZP_VIEW_CORNER LZP_VIEW_DIR} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "FAIL setting $name is missing"
    exit 1
  }
}
if {$::env(CORNERS) != $::env(LZP_VIEW_CORNER)} {
  puts "FAIL the flow loads corners '$::env(CORNERS)', not only $::env(LZP_VIEW_CORNER)"
  exit 1
}
foreach file [list $::env(LZP_VIEW_ODB) $::env(LZP_VIEW_SDC)] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LZP_VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(LZP_VIEW_SDC)
set_propagated_clock [all_clocks]

# the model must not carry the budget's input driver, which the top adds again
set_drive 0 [all_inputs]

set spef [expr {[info exists ::env(LZP_VIEW_SPEF)] ? $::env(LZP_VIEW_SPEF) : ""}]
if {$spef != ""} {
  if {![file exists $spef]} {
    puts "FAIL no file $spef"
    exit 1
  }
  read_spef $spef
} else {
  puts "FAIL no extracted parasitics for the timing model"
  exit 1
}

# write_timing_model would include the source latency
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(LZP_VIEW_DIR)
write_timing_model $::env(LZP_VIEW_DIR)/lzp_slice_$::env(LZP_VIEW_CORNER).lib
if {$::env(LZP_VIEW_CORNER) == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LZP_VIEW_DIR)/lzp_slice.lef
  write_verilog $::env(LZP_VIEW_DIR)/lzp_slice.v
}
puts "views written"
