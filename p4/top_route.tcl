# ===========================================================================
# top_route.tcl: global route, timing repair, detailed route and fillers
# ===========================================================================

source flow/corners.tcl
source p4/top_checks.tcl
flow_stage_start route
read_db $::env(FLOW_OUT)/5_cts.odb
source flow/constraints.tcl
source flow/backend_timing.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules
source flow/tree_constraints.tcl

# The extraction rules hold no via resistance, so each cut gets the
# platform's value, as sign-off's extraction does.
foreach {layer ohms} $::env(CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ---------------------------------------------------------------- global route
# M1 carries the cell pins and rails, so routes start on M2. Clock trunks
# keep to M4 and up. The reserved M7 tracks are obstructions, which take
# their capacity away unaided. With a quarter of every layer held back,
# single gcells in the pass datapaths overflowed by a track while the die
# used 12% of its tracks, so M3 to M7 hold back less than M2.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layers share} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $::env(FLOW_REPORTS)/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_timing route_global "func, test pins free" "parasitics from global routes"

# ---------------------------------------------------------------- repair on routes
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_corner_timing route_repaired "func, test pins free" "parasitics from global routes, after repair"

# ---------------------------------------------------------------- detailed route
detailed_route \
    -output_drc $::env(FLOW_REPORTS)/route_drc.rpt \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
    -verbose 1

extract_parasitics -ext_model_file $rules -for_timing
report_corner_timing route_detailed "func, test pins free" "parasitics extracted from the routes"

flow_repair_routed $::env(ROUTE_SETUP_MARGIN) $::env(ROUTE_HOLD_MARGIN) $rules

# ---------------------------------------------------------------- fillers
# The rows are filled after the last repair, which needs their room. The
# decaps carry M1 shapes of their own, so the router then checks the
# wiring next to them again and mends what they meet.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route \
    -output_drc $::env(FLOW_REPORTS)/route_drc.rpt \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
    -verbose 1

# ---------------------------------------------------------------- checks
check_top_macros
check_reserved_tracks
check_top_scan_chains
check_taps 1
check_supply_pins
check_supply_nets
check_constraints

write_db $::env(FLOW_OUT)/6_route.odb
write_def $::env(FLOW_OUT)/6_route.def

# Extraction drops the router's patches, so it comes after the writes.
extract_parasitics -ext_model_file $rules -for_timing
report_corner_timing route "func, test pins free" "parasitics extracted from the routes, after repair"
flow_stage_checks {placement power_grid routed route_violations clocked timed setup hold limits}
