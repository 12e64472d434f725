# ===========================================================================
# taps.tcl: well taps and end caps
# ===========================================================================
# The end caps are tap cells too, so every row piece beside a macro ends in
# a tap however short it is.

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

check_taps
