# the kit's tap cell also serves as end cap, so every row segment, even in an SRAM channel, ends in taps
tapcell \
  -distance $::env(LZP_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
