# swap every plain flop for its muxed-D scan twin
# scan_replace stops on ASAP7, so the masters are exchanged by odb. The scan
# flops have two more pins than the plain ones, which swapMaster refuses, so
# each flop is rebuilt under its own name. SE and SI stay open until the
# chains are stitched after placement, because a scan enable with the whole
# fanout on one net stalls timing-driven placement.
set block [ord::get_db_block]
set db [ord::get_db]

# rebuilding a flop takes it out of every exception that names it, and an
# exception left without its -from or -to widens to a whole clock, so the
# constraints are written out now and read back once the flops are rebuilt
set constraints [file tempfile constraints_file .sdc]
close $constraints
write_sdc -no_timestamp $constraints_file

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R)$} $master_name -> edge drive vt] } {
    set scan_name SDF${edge}x${drive}_ASAP7_75t_$vt
  } elseif { [regexp {^SDF[HL]x[1-4]_ASAP7_75t_} $master_name] } {
    incr kept
    continue
  } elseif { [regexp {^(DFF|DHL|DLL|SDF)} $master_name] } {
    utl::error FLW 902 "[$inst getName] is a $master_name, which has no scan twin"
  } else {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 903 "no master $scan_name for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

sta::clear_sta
read_sdc $constraints_file
file delete $constraints_file

utl::info FLW 904 "scan swap: $swapped flops swapped, $kept already scan flops"
