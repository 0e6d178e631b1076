# TAPS
# Rows are cut around the SRAMs, leaving the keep-out MACRO_ROWS_HALO_X/Y
# free. The rows of the 7 um pin channels get a tap at each end as endcap,
# which keeps every cell there well inside the kit's tap distance.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
