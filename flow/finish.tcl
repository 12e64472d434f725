# ===========================================================================
# finish.tcl: final database, DEF, netlist and extracted parasitics
# ===========================================================================

source flow/corners.tcl
flow_stage_start finish
read_db $::env(FLOW_OUT)/6_route.odb
source flow/constraints.tcl

# ---------------------------------------------------------------- layout and netlist
write_db $::env(FLOW_OUT)/6_final.odb
write_def $::env(FLOW_OUT)/6_final.def

# Taps, fillers and decaps have no function and stay out of the netlist.
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(FLOW_OUT)/6_final.v

# ---------------------------------------------------------------- parasitics
# The extraction rules hold no via resistance, so each cut gets the
# platform's value, as sign-off's extraction does.
foreach {layer ohms} $::env(CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/6_final.spef

flow_stage_checks {placement power_grid routed route_violations antennas}
