# ===========================================================================
# route.tcl: global route, timing repair, detailed route and fillers
# ===========================================================================

source flow/corners.tcl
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

# ---------------------------------------------------------------- room at markers
# A marker that the router leaves between abutted cells comes from pins that
# hem each other in on M2. Each cell named at a marker gets one site of room
# on both sides, and the routing pass after the fillers wires the nets of
# the moved cells again.
set block [ord::get_db_block]
set marked {}
set report [open $::env(FLOW_REPORTS)/route_drc.rpt]
while {[gets $report line] >= 0} {
    foreach source [regexp -all -inline {inst:\S+} $line] {
        lappend marked [$block findInst [string range $source 5 end]]
    }
}
close $report
set marked [lsort -unique $marked]
if {[llength $marked] > 0} {
    puts "Room of one site for [llength $marked] cells at router markers"
    set_placement_padding -instances $marked -left 1 -right 1
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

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
check_macros
check_reserved_tracks
check_scan_chains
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
