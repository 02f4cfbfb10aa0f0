# the rows stop 1 um short of the SRAM pin edges and 2 um short of their tops, which keeps
# the pin access free. Taps every 25 um keep each cell within the 30 um well rule.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
