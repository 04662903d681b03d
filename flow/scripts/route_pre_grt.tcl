# clock nets are routed on M5 to M7, whose resistance the tree and the timing
# repair before global route assumed (set_wire_rc -clock -layer M5); signals
# use M2 to M7, and M8 and M9 carry only the supply mesh
set_routing_layers -clock M5-M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
