# ==============================================================================
# tapcell.tcl : well taps and end caps
# ==============================================================================
#
# TAPCELL_TCL. Taps stand 25 um apart along each well, which keeps every cell
# within the kit's 30 um of one; the tap cell also serves as end cap.

set tap_distance 25

tapcell \
    -distance        $tap_distance \
    -tapcell_master  $::env(TAP_CELL_NAME) \
    -endcap_master   $::env(TAP_CELL_NAME) \
    -halo_width_x    $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y    $::env(MACRO_ROWS_HALO_Y)
