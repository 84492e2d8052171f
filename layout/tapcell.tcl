# Taps and end caps
# Rows stop MACRO_ROWS_HALO short of each macro. The platform's tap cell also
# caps every row end, so the narrow rows beside the SRAMs in the edge
# channels still have a tap within reach.
tapcell \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -distance 25 \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
