source [file join [file dirname [info script]] floorplan_plan.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]

# channels open again for the clock tree and the hold buffers on SRAM pins
plan_set_channel_blockages 1
utl::info FLW 851 "SRAM channels released"

# clock wires are routed on M5 and above, which have far less resistance than the
# platform's default estimate for clock nets
set_wire_rc -clock -layer M5

# the SRAMs join the register tree after it is built (post_cts.tcl)
sram_clock_release
