# Taps and end caps

# Cut the rows around the macros and place taps in a checkerboard
# A tap every 20 um in each row keeps every cell well inside the kit's
# 30 um from a tap along both of its wells, also in the rows beside macros.
tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
