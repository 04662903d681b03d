source [file join [file dirname [info script]] floorplan_plan.tcl]

# the detailed placer ignores soft blockages, so the SRAM channels are hard
# until the clock tree, and only hold buffers and pin drivers use them later
plan_set_channel_blockages 0
utl::info FLW 850 "SRAM channels blocked for placement"
