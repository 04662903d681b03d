# the platform gives M8 and M9 no resistance, which stops the drop analysis of the supply mesh
# values of the kit's extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# the flow deletes every routing obstruction before it writes the DEF, but the L outline's
# notch is held by obstructions that the database marks as its own and refuses to delete
# (ODB-1111), so those are passed over
rename odb::dbObstruction_destroy ::lzp_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    ::lzp_obstruction_destroy $obstruction
  }
}

# supply islands in short row segments
# A row segment under 5 um wide can lie between two M5 straps, with rails that reach no strap.
# In r12 the tap step left 3 um slivers at the SRAM channel mouths, and the VSS rails of two
# reached no strap, so 17 cells there had no ground (PSM-0069). The floorplan no longer
# leaves such segments. Any rail of one that no supply strap crosses is joined on M2 to
# the same rail of the nearest segment that one does cross.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set sliver_width [expr {int(5.0 * $units)}]
set m2 [[ord::get_db_tech] findLayer M2]
set joins 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      if {$layer == "M2" && $dx < $sliver_width && $dy < $dx} {
        lappend rails [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } elseif {$layer == "M5" && $dy > $units} {
        lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set anchored {}
  set floating {}
  foreach rail $rails {
    lassign $rail x0 y0 x1 y1
    set crossed 0
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
        set crossed 1
        break
      }
    }
    lappend [expr {$crossed ? "anchored" : "floating"}] $rail
  }
  set swire [lindex [$net getSWires] 0]
  foreach rail $floating {
    lassign $rail x0 y0 x1 y1
    set best ""
    foreach other $anchored {
      lassign $other ox0 oy0 ox1 oy1
      if {$oy0 != $y0 || $oy1 != $y1} {
        continue
      }
      set gap [expr {$ox0 >= $x1 ? $ox0 - $x1 : $x0 - $ox1}]
      if {$gap < 0} {
        continue
      }
      if {$best == "" || $gap < $best_gap} {
        set best $other
        set best_gap $gap
      }
    }
    if {$best == ""} {
      utl::error FLW 962 "no anchored $net_name rail to join the floating rail at [expr {double($x0) / $units}] [expr {double($y0) / $units}]"
    }
    lassign $best ox0 oy0 ox1 oy1
    set join_x0 [expr {min($x1, $ox1)}]
    set join_x1 [expr {max($x0, $ox0)}]
    odb::dbSBox_create $swire $m2 $join_x0 $y0 $join_x1 $y1 STRIPE
    incr joins
    utl::info FLW 963 [format "%s rail joined on M2 from %.3f to %.3f at y %.3f" $net_name \
      [expr {double($join_x0) / $units}] [expr {double($join_x1) / $units}] [expr {double($y0 + $y1) / 2 / $units}]]
  }
}
utl::info FLW 961 "$joins floating rail pieces joined"
