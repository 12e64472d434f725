# ===========================================================================
# top_global_place.tcl: timing-driven global placement and scan stitching
# ===========================================================================

set from_database 1
source flow/load.tcl
source p4/stage_timing.tcl
source p4/top_checks.tcl
read_db $::env(FLOW_OUT)/2_floorplan.odb
source flow/constraints.tcl

global_placement -timing_driven \
    -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)

source p4/top_scan_stitch.tcl

# ---------------------------------------------------------------- checks
check_top_macros
check_reserved_tracks
check_top_scan_chains
check_supply_pins
# Cells are not on their rows yet: the grid alone is judged here.
check_supply_nets -floorplanning
check_constraints

write_db $::env(FLOW_OUT)/3_global_place.odb
write_def $::env(FLOW_OUT)/3_global_place.def
write_verilog -remove_cells $::env(TAP_CELL) $::env(FLOW_OUT)/3_global_place.v

report_stage_timing 3_global_place
flow_stage_checks timed
