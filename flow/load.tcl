# ===========================================================================
# load.tcl: libraries, checks and hooks shared by every stage
# ===========================================================================
# A stage that starts from a database reads no LEF: the database has it.

if {![info exists from_database]} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}

# Tool hooks. Without them a stage ends on the tool's own judgement.
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
} else {
    proc flow_stage_checks {checks} {}
}

source flow/checks.tcl
source flow/timing.tcl
