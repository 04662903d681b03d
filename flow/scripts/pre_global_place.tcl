source [file join [file dirname [info script]] floorplan_plan.tcl]

# hard blockages keep logic out of the SRAM channels in global placement, legalization then
# fences them for the SRAM pin cells, and the clock tree stage opens them for hold buffers
plan_set_channel_blockages 0
utl::info FLW 850 "SRAM channels blocked for placement"
