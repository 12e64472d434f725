# ===========================================================================
# final_timing.tcl: routed timing of one mode on extracted parasitics
# ===========================================================================
# Each mode is timed in a session of its own, with the SDC read as
# sign-off reads it. RMSC_CLK_PERIOD_PS gives the 1.0 GHz check.

source flow/corners.tcl
read_db $::env(FLOW_OUT)/6_final.odb
source flow/backend_timing.tcl
source flow/clock_report.tcl

foreach corner $corner_names {
    read_spef -corner $corner $::env(FLOW_OUT)/6_final.spef
}

set mode $::env(FINAL_MODE)
set ::clock_tree_built 1
read_sdc constraints/rmsc_$mode.sdc
set_propagated_clock [all_clocks]
source flow/open_inputs.tcl

set stage final_$mode$::env(FINAL_TAG)
report_corner_timing $stage $mode "parasitics extracted, clk period [get_property [get_clocks clk] period] ps"
if {"typical" in $corner_names} {
    report_clock_trees $::env(FLOW_REPORTS)/final_clocks.txt
}
flow_stage_checks $::env(FINAL_CHECKS)
