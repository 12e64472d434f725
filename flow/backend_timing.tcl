# ===========================================================================
# backend_timing.tcl: setup and hold of every corner, cells and limits
# ===========================================================================
# REPORTS/<stage>_corners.txt, on the parasitics that the stage has set.
# Utilization counts cells, taps and macros over the core, fillers not.

proc layout_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set area 0.0
    set fixed 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set fixed [expr {$fixed + $size}]
            continue
        }
        set type [$master getType]
        if {$type eq "CORE_WELLTAP"} {
            set fixed [expr {$fixed + $size}]
            continue
        }
        if {$type ne "CORE"} continue
        incr cells
        set area [expr {$area + $size}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return [dict create cells $cells slvt_pct [expr {100.0 * $slvt / max($cells, 1)}] \
        cell_area $area utilization_pct [expr {100.0 * ($area + $fixed) / $core_area}]]
}

proc report_corner_timing {stage mode note} {
    set report $::env(FLOW_REPORTS)/${stage}_corners.txt
    set file [open $report w]
    puts $file "stage  $stage"
    puts $file "mode   $mode, $note"
    puts $file ""
    puts $file [format "%-8s %12s %12s %12s %12s" corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps]
    set summary {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set line [list \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
        puts $file [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner {*}$line]
        lappend summary [format "%s setup %.1f/%.1f hold %.1f/%.1f" $corner {*}$line]
    }

    set figures [layout_figures]
    puts $file ""
    puts $file [format "%-24s %10d" setup_failing_endpoints [sta::endpoint_violation_count max]]
    puts $file [format "%-24s %10d" hold_failing_endpoints [sta::endpoint_violation_count min]]
    puts $file [format "%-24s %10d" slew_violations [sta::max_slew_violation_count]]
    puts $file [format "%-24s %10d" cells [dict get $figures cells]]
    puts $file [format "%-24s %10.1f" cell_area_um2 [dict get $figures cell_area]]
    puts $file [format "%-24s %10.2f" slvt_share_pct [dict get $figures slvt_pct]]
    puts $file [format "%-24s %10.2f" utilization_pct [dict get $figures utilization_pct]]
    puts $file "\nWorst setup paths\n"
    close $file

    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout} -digits 1 >> $report
    set file [open $report a]
    puts $file "\nWorst hold paths\n"
    close $file
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {fanout} -digits 1 >> $report

    puts "$stage: [join $summary {, }], [dict get $figures cells] cells, SLVT [format %.1f [dict get $figures slvt_pct]]%"
}
