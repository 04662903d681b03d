source [file join [file dirname [info script]] floorplan_plan.tcl]

# the SRAM channels have no rows, and hard blockages keep global placement from spreading into them
plan_set_channel_blockages 0
utl::info FLW 850 "SRAM channels blocked for placement"
