# ===========================================================================
# constraints.tcl: func constraints, wire values and cells barred
# ===========================================================================

read_sdc $::env(SDC_FUNC)
source $::env(SET_RC_TCL)

# M8 and M9 carry only the supply, but the grid check needs their resistance.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

set_dont_use $::env(PNR_DONT_USE)
