source [file join [file dirname [info script]] sram_clock.tcl]

# clock wires are routed on M5 and above, which have far less resistance than the
# platform's default estimate for clock nets
set_wire_rc -clock -layer M5

# the SRAMs join the register tree after it is built (post_cts.tcl)
sram_clock_release
