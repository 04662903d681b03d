# one tie cell for each SRAM and value
# repair_tie_fanout gives every constant SRAM pin (the write masks) a tie cell and a net of its
# own, and 64 such nets would crowd the pin channel; one net along the pin edge serves them all
set block [ord::get_db_block]
set merged 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set kept [dict create]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set tie ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        set tie [$other getInst]
      }
    }
    if {$tie == ""} {
      continue
    }
    set value [[$tie getMaster] getName]
    if {![dict exists $kept $value]} {
      dict set kept $value $net
      continue
    }
    $iterm disconnect
    $iterm connect [dict get $kept $value]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr merged
  }
}
utl::info FLW 855 "$merged SRAM tie cells merged into one for each SRAM and value"

if {$::env(LZP_SCAN)} {
  source [file join [file dirname [info script]] scan_swap.tcl]
}
