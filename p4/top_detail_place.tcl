# ===========================================================================
# top_detail_place.tcl: design repair, legal placement and first timing repair
# ===========================================================================

set from_database 1
source flow/load.tcl
source p4/stage_timing.tcl
source p4/top_checks.tcl
read_db $::env(FLOW_OUT)/3_global_place.odb
source flow/constraints.tcl

# A buffer at every port that switches, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

estimate_parasitics -placement
repair_design
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing -setup
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- checks
check_top_macros
check_reserved_tracks
check_top_scan_chains
check_taps 1
check_supply_pins
check_supply_nets
check_constraints

write_db $::env(FLOW_OUT)/4_place.odb
write_def $::env(FLOW_OUT)/4_place.def

report_stage_timing 4_place
flow_stage_checks {placement power_grid timed}
