# ===========================================================================
# pass_views.tcl: abstract and timing view of the pass block
# ===========================================================================
# One session a corner: with several corners loaded, a timing model takes
# the slow clock-to-output at every corner. The model serves the top in
# both modes, so the functional SDC is read with scan_en free, which keeps
# the scan_in arcs, and without driving cells, which the model would count
# into every arc.

source flow/corners.tcl
read_db $::env(FLOW_OUT)/6_final.odb
read_spef $::env(FLOW_OUT)/6_final.spef

set corner [lindex $::env(BACKEND_CORNERS) 0]
set views $::env(VIEWS_OUT)

set constraints [open $::env(SDC_FUNC)]
set sdc [read $constraints]
close $constraints
set view_sdc $::env(VIEWS_WORK)/rmsc_p4_pass_view_$corner.sdc
set out [open $view_sdc w]
puts $out [regsub -all -line {^set_driving_cell.*$} $sdc {}]
close $out

if {[info exists ::env(VIEW_HOOKS)]} {
    source $::env(VIEW_HOOKS)
    flow_view_delay_model
}

set ::env(RMSC_SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name rmsc_p4_pass_$corner $views/rmsc_p4_pass_$corner.lib

# The abstract covers every layer in one piece here. The view rule then
# opens the reserved M7 tracks in it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_WORK)/rmsc_p4_pass_bloated.lef
}
