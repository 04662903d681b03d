source [file join [file dirname [info script]] floorplan_plan.tcl]

# the core grid's M5 straps stop short of the SRAM channels
# The channels hold no cells, so the straps only cross them, and the detailed router could
# not reach some of the lane 2 price SRAM's M4 pins past a strap pair 2.7 um in front of them.
set block [ord::get_db_block]
set removed 0
set trimmed 0
foreach slot [plan_sram_slots [plan_outline]] {
  lassign [lmap value [dict get $slot channel] {plan_dbu $value}] x0 y0 x1 y1
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via == "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {$layers == {M5 M6}} {
            odb::dbSBox_destroy $box
            incr removed
          }
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getName] != "M5"} {
          continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        if {$by0 < $y0} {
          odb::dbSBox_create $swire $layer $bx0 $by0 $bx1 $y0 $shape
        }
        if {$by1 > $y1} {
          odb::dbSBox_create $swire $layer $bx0 $y1 $bx1 $by1 $shape
        }
        incr trimmed
      }
    }
  }
}
utl::info FLW 861 "$trimmed M5 straps cut back and $removed M5-M6 vias removed at the SRAM channels"
