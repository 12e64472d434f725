# ===========================================================================
# corners.tcl: slow, typical and fast views for the back-end stages
# ===========================================================================
# The stages before the clock tree read the slow views alone through
# load.tcl. From the tree on, hold is judged at the fast corner and clock
# slew at the typical one, so corners are named before any library is read.
# The macros have a typical view only, which serves every corner.

set from_database 1
set corner_views [dict create \
    slow    $::env(LIBERTY_FILES) \
    typical $::env(TYPICAL_LIBERTY_FILES) \
    fast    $::env(FAST_LIBERTY_FILES)]
set corner_names $::env(BACKEND_CORNERS)

define_corners {*}$corner_names
foreach corner $corner_names {
    foreach lib [dict get $corner_views $corner] {
        read_liberty -corner $corner $lib
    }
}

if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
} else {
    proc flow_stage_checks {checks} {}
}
if {[info exists ::env(BACKEND_HOOKS)]} {
    source $::env(BACKEND_HOOKS)
} else {
    proc flow_stage_start {stage} {}
    proc flow_repair_routed {setup_margin hold_margin rules} {
        puts "No repair on extracted wires without the tool hooks"
    }
}

source flow/checks.tcl
source flow/timing.tcl
