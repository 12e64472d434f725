# ===========================================================================
# backend_hooks.tcl: laypnr's end checks with several timing corners
# ===========================================================================

# Messages that a stage may pass under --no-guess. The technology LEF
# gives M5 and Pad density limits, which are rules for metal fill and which
# no routing step applies (DRT-9890). The flow adds no metal fill.
proc flow_stage_start {stage} {
    if {$stage in {route finish}} {
        check_run -allow DRT-9890
    }
}

# Repair on extracted wires, rerouted and extracted again by laypnr, which
# takes back a round that made things worse. ASAP7's LEF has no antenna
# rule, so the antenna step is skipped, and the count that the repair
# still takes says so with ANT-9700, which is allowed.
proc flow_repair_routed {setup_margin hold_margin rules} {
    check_run -allow ANT-9700
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -skip_antennas
}

# From the clock tree on, the stages load the slow, typical and fast
# corners. laypnr's end checks then time the first scene alone (slow) and
# say so with STA-1556, which --no-guess would take as a stop. The code is
# allowed, and the hold of every other corner is given as a note.
proc flow_stage_checks {checks} {
    set notes {}
    foreach scene [lrange [sta::scenes] 1 end] {
        set corner [$scene name]
        set slack [worst_slack -min -scene $corner]
        set state [expr {$slack >= 0.0 ? "pass" : "fail"}]
        lappend notes -note [list hold_$corner $state [format "worst hold slack %.1f ps" $slack]]
    }
    check_run -allow STA-1556 {*}$notes $checks
}
