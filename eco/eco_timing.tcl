# ===========================================================================
# eco_timing.tcl: database, parasitics and 1.0 GHz constraints of a round
# ===========================================================================

source flow/corners.tcl
read_db $::env(ECO_IN)/6_final.odb
source flow/backend_timing.tcl

foreach corner $corner_names {
    read_spef -corner $corner $::env(ECO_IN)/6_final.spef
}

# The functional constraints as sign-off reads them, at the period that
# RMSC_CLK_PERIOD_PS gives
set ::clock_tree_built 1
read_sdc constraints/rmsc_func.sdc
set_propagated_clock [all_clocks]
source flow/open_inputs.tcl
source $::env(SET_RC_TCL)
set_dont_use $::env(PNR_DONT_USE)

# Failing endpoints at each corner, with the unit that holds them
proc report_failing {file check} {
    set count 0
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach path [find_timing_paths -path_delay $check -scene $corner -group_path_count 1000 \
                -slack_max 0.0 -sort_by_slack] {
            set end [get_full_name [get_property $path endpoint]]
            puts $file [format "%-6s %-5s %9.1f  %s" $corner $check [get_property $path slack] $end]
            incr count
        }
    }
    return $count
}

# Round summary: timing at SS and FF, the cells and their SLVT share
proc write_round_summary {round note} {
    set figures [layout_figures]
    set file [open $::env(FLOW_REPORTS)/eco_round${round}_summary.txt w]
    puts $file [format "round %s  setup_wns_ss_ps %.1f  setup_tns_ss_ps %.1f  hold_wns_ff_ps %.1f  cells %d  slvt_pct %.2f  %s" \
        $round [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
        [worst_slack -min -scene fast] [dict get $figures cells] [dict get $figures slvt_pct] $note]
    close $file
}
