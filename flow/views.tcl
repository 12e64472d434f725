# ===========================================================================
# views.tcl: abstract and timing view of the routed block
# ===========================================================================
# One session a corner: with several corners loaded, a timing model takes
# the slow clock-to-output at every corner. The constraints are read
# without their driving cells, which the model would count into every arc.

source flow/corners.tcl
read_db $::env(FLOW_OUT)/6_final.odb
read_spef $::env(FLOW_OUT)/6_final.spef

set constraints [open $::env(SDC_FUNC)]
set sdc [read $constraints]
close $constraints
set view_sdc $::env(FLOW_OUT)/views/rmsc_view.sdc
set out [open $view_sdc w]
puts $out [regsub -all -line {^set_driving_cell.*$} $sdc {}]
close $out

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

set corner [lindex $::env(BACKEND_CORNERS) 0]
write_timing_model -library_name rmsc_$corner $::env(FLOW_OUT)/views/rmsc_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/views/rmsc.lef
}
