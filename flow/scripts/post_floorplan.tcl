if {$::env(LZP_SCAN)} {
  source [file join [file dirname [info script]] scan_swap.tcl]
}
