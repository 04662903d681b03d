# the SRAM pins' hold margin of the repair ends before the stage writes its constraints
source [file join [file dirname [info script]] sram_clock.tcl]
sram_hold_margin_clear
