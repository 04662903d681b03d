# routing layers
# Signals use M2 to M7, and M8 and M9 carry only the supply mesh. Clock nets use
# M4 to M7, the platform's own clock range: the tree and the timing repair before
# global route estimate clock wires with M5's resistance (set_wire_rc -clock
# -layer M5), and M4 has the same pitch and nearly the same resistance. With
# M5 to M7 (runs r07 to r10), every one of the 16,000 clock pins needed a via
# stack from M1 to M5 in the densest flop rows.
set_routing_layers -clock M4-M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# capacity kept back on the lowest layers
# The platform reserves 25% of every layer. After two passes of run r10 the
# router's leftover markers away from the SRAMs were mostly M2 end-of-line
# keep-out (1,824) and M3 spacing (891), spread over the lanes, where the cells'
# pins need M2 and M3 for access. Global route keeps more of those two layers
# free (60% and 45%), which r08's wire length (774 mm against about 2,900 mm of
# tracks on M2 to M7 after the platform's reduction) leaves room for.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45

# margins of the repair that follows global route
set ::env(SETUP_SLACK_MARGIN) $::env(LZP_SETUP_MARGIN)
set ::env(SLEW_MARGIN) $::env(LZP_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(LZP_CAP_MARGIN)
# the SRAM pins' hold margin holds until route_post_grt.tcl clears it
source [file join [file dirname [info script]] sram_clock.tcl]
sram_hold_margin_set

# no wire along the notch edges on the layers that run parallel to them
# The database's own obstructions over the notch start exactly at its edges. In r12 and r13
# the router left one marker each at the notch's west edge above its inner corner, an M2
# jog and then an M4 via under an M5 wire 84 nm from the edge. The last 0.2 um before the
# west edge is closed on M5 and M7 and before the south edge on M4 and M6, so the candidate
# pins (M4 on the west edge, M5 on the south edge) are reached along their own layer.
source [file join [file dirname [info script]] floorplan_plan.tcl]
set outline [plan_outline]
set edge_guard 0.2
dict with outline {
  set guards [list \
    M5 [list [expr {$notch_x - $edge_guard}] $notch_y $notch_x $height] \
    M7 [list [expr {$notch_x - $edge_guard}] $notch_y $notch_x $height] \
    M4 [list $notch_x [expr {$notch_y - $edge_guard}] $width $notch_y] \
    M6 [list $notch_x [expr {$notch_y - $edge_guard}] $width $notch_y]]
}
set block [ord::get_db_block]
foreach {layer_name box} $guards {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lassign [lmap value $box {plan_dbu $value}] x0 y0 x1 y1
  set present 0
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape getTechLayer] == $layer && [$shape xMin] == $x0 && [$shape yMin] == $y0 &&
        [$shape xMax] == $x1 && [$shape yMax] == $y1} {
      set present 1
    }
  }
  if {!$present} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}
