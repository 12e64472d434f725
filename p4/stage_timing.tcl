# ===========================================================================
# stage_timing.tcl: stage report of a level with its own test pins
# ===========================================================================
# The base's report, with the test pins that the level has (TEST_PORTS).
# Sourced after flow/load.tcl, it takes the place of the base's proc.

proc report_stage_timing {stage} {
    set report $::env(FLOW_REPORTS)/${stage}_timing.txt
    set count $::env(TIMING_PATHS)

    # The flow may run with the test pins free; the report holds them low
    # as the functional mode does.
    set_case_analysis 0 [get_ports $::env(TEST_PORTS)]
    estimate_parasitics -placement

    set cells 0
    set slvt 0
    set area 0.0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }

    set wns [worst_slack -max]
    set file [open $report w]
    puts $file "stage  $stage"
    puts $file "mode   func, slow corner, parasitics from placement"
    puts $file ""
    puts $file [format "%-22s %10.1f" wns_ps [expr {min($wns, 0.0)}]]
    puts $file [format "%-22s %10.1f" tns_ps [total_negative_slack -max]]
    puts $file [format "%-22s %10d" failing_endpoints [sta::endpoint_violation_count max]]
    puts $file [format "%-22s %10d" cells $cells]
    puts $file [format "%-22s %10.1f" cell_area_um2 $area]
    puts $file [format "%-22s %10.2f" slvt_share_pct [expr {100.0 * $slvt / max($cells, 1)}]]

    puts $file "\nWorst paths\n"
    puts $file [format "%9s  %-10s %-10s  %-52s %s" slack_ps start_unit end_unit startpoint endpoint]
    set paths [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack]
    foreach path [lrange $paths 0 [expr {$count - 1}]] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $file [format "%9.1f  %-10s %-10s  %-52s %s" [get_property $path slack] [unit_of $start] [unit_of $end] $start $end]
    }

    set units {}
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {$slack > 1e20} continue
        set unit [unit_of [get_full_name $pin]]
        if {![dict exists $units $unit]} {
            dict set units $unit [list $slack 0 0]
        }
        lassign [dict get $units $unit] worst failing total
        dict set units $unit [list [expr {min($worst, $slack)}] [expr {$failing + ($slack < 0)}] [expr {$total + 1}]]
    }
    puts $file "\nEndpoints by unit\n"
    puts $file [format "%-10s %12s %9s %9s" unit worst_slack_ps failing endpoints]
    foreach unit [lsort [dict keys $units]] {
        puts $file [format "%-10s %12.1f %9d %9d" $unit {*}[dict get $units $unit]]
    }
    puts $file ""
    close $file

    report_checks -path_delay max -group_path_count $count -sort_by_slack -fields {fanout} -digits 1 >> $report
    puts [format "%s: WNS %.1f ps, TNS %.1f ps, %d cells, SLVT %.1f%%" $stage [expr {min($wns, 0.0)}] \
        [total_negative_slack -max] $cells [expr {100.0 * $slvt / max($cells, 1)}]]
}
