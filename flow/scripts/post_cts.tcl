# port budgets follow the tree: with the tree built, at_mean_arrival puts the
# mean clock arrival at the registers into every port delay, so hold repair
# stops padding the inputs against an ideal clock edge
source [file join [file dirname [info script]] sram_clock.tcl]
sram_clock_attach
global_connect

source [file join [file dirname [info script]] clock_leaves.tcl]
clock_leaf_regroup
set ::clock_tree_built 1
read_sdc $::env(LZP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$::env(LZP_SCAN)} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
  scan_reorder
  global_connect
  estimate_parasitics -placement
}
report_clock_latency

set ::env(SETUP_SLACK_MARGIN) $::env(LZP_SETUP_MARGIN)
sram_hold_margin_set
repair_timing_helper
sram_hold_margin_clear

set result [catch { detailed_placement } message]
if { $result != 0 } {
  error "detailed placement after the repair failed: $message"
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
