# ===========================================================================
# finish_def.tcl: spliced layout saved, extracted and timed
# ===========================================================================

source flow/corners.tcl
flow_stage_start finish
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FINISH_DEF)
source flow/backend_timing.tcl

# A layout read from DEF has no layer resistance, which a database holds.
# It gets the values of the place-and-route stages.
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# ---------------------------------------------------------------- save
source eco/eco_save.tcl
foreach corner $corner_names {
    read_spef -corner $corner $::env(FLOW_OUT)/6_final.spef
}

# ---------------------------------------------------------------- time
set ::clock_tree_built 1
read_sdc constraints/rmsc_func.sdc
set_propagated_clock [all_clocks]
source flow/open_inputs.tcl
report_corner_timing $::env(FINISH_STAGE) func "parasitics extracted after the change, clk period 1000 ps"

check_reserved_tracks
check_taps 1
check_supply_pins
check_supply_nets
flow_stage_checks {placement power_grid routed route_violations clocked timed setup hold limits}
