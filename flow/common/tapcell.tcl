# Well taps and end caps
# The taps stand 25 um apart, so every cell is within 12.5 um of one along its row. Rows stop a halo short of each
# macro, as set by MACRO_ROWS_HALO_X and _Y.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
