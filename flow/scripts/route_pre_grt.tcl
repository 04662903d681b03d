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
