if {$::env(LZP_SCAN)} {
  source [file join [file dirname [info script]] scan_stitch.tcl]
}

# supplies of the buffers that placement added
global_connect
