# ===========================================================================
# check_layout.tcl: the flow's checks on the global placement
# ===========================================================================

set from_database 1
source flow/load.tcl
read_db $::env(FLOW_OUT)/3_global_place.odb
source flow/constraints.tcl

check_constraints
check_macros
check_reserved_tracks
check_supply_pins
check_supply_nets -floorplanning
check_scan_chains
flow_stage_checks timed
