# ===========================================================================
# pnr_hooks.tcl: laypnr's own commands behind the flow's hooks
# ===========================================================================

# The checks by which a stage's run ends. Run under --no-guess, laypnr
# otherwise judges every check, hold and routing too, at every stage.
proc flow_stage_checks {checks} {
    check_run $checks
}
