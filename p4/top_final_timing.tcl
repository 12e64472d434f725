# ===========================================================================
# top_final_timing.tcl: routed timing of one mode on extracted parasitics
# ===========================================================================
# Each mode is timed in a session of its own, with the SDC (FINAL_SDC)
# read as sign-off reads it.

source flow/corners.tcl
read_db $::env(FLOW_OUT)/6_final.odb
source flow/backend_timing.tcl
source flow/clock_report.tcl
source p4/top_clocks.tcl

foreach corner $corner_names {
    read_spef -corner $corner $::env(FLOW_OUT)/6_final.spef
}

set mode $::env(FINAL_MODE)
set ::clock_tree_built 1
read_sdc $::env(FINAL_SDC)
set_propagated_clock [all_clocks]
source flow/open_inputs.tcl

set stage final_$mode
report_corner_timing $stage $mode "parasitics extracted, clk period [get_property [get_clocks clk] period] ps"
if {"typical" in $corner_names} {
    report_clock_trees $::env(FLOW_REPORTS)/final_clocks.txt
    report_pass_clocks $::env(FLOW_REPORTS)/final_pass_clocks.txt
}
flow_stage_checks $::env(FINAL_CHECKS)
