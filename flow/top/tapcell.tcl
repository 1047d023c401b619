# TAPS
# Row pieces in the channels between lanes and beside the outer lanes are too
# short to hold taps, so rows under TOP_ROW_MIN_WIDTH_UM (14 um) are removed
# and nothing is placed there.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width $::env(TOP_ROW_MIN_WIDTH_UM)
