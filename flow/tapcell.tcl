# ============================================================================
# tapcell.tcl : end caps and well taps
# ============================================================================
# Row pieces left too short for a tap beside a macro are dropped by the
# tool, so no cell can be placed out of reach of a tap there.
tapcell \
    -distance       $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
