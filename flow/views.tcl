# ===========================================================================
# views.tcl: abstract and timing view of the routed block
# ===========================================================================
# One session a corner: with several corners loaded, a timing model takes
# the slow clock-to-output at every corner. The functional hand-off SDC of
# the corner is read without its driving cells, which the model would
# count into every arc.

source flow/corners.tcl
read_db $::env(FLOW_OUT)/6_final.odb
read_spef $::env(FLOW_OUT)/6_final.spef

set corner [lindex $::env(BACKEND_CORNERS) 0]
set views $::env(VIEWS_OUT)

set constraints [open $views/rmsc_func_$corner.sdc]
set sdc [read $constraints]
close $constraints
set view_sdc $::env(VIEWS_WORK)/rmsc_view_$corner.sdc
set out [open $view_sdc w]
puts $out [regsub -all -line {^set_driving_cell.*$} $sdc {}]
close $out

# The views are timed as sign-off's timer times the block
if {[info exists ::env(VIEW_HOOKS)]} {
    source $::env(VIEW_HOOKS)
    flow_view_delay_model
}

read_sdc $view_sdc
write_timing_model -library_name rmsc_$corner $views/rmsc_$corner.lib

# The abstract covers every layer in one piece here. views.mk then opens
# the reserved M7 tracks in it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_WORK)/rmsc_bloated.lef
}
