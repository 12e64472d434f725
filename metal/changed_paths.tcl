# ===========================================================================
# changed_paths.tcl: worst paths through the patch's new nets
# ===========================================================================

source flow/corners.tcl
read_db $::env(FLOW_OUT)/6_final.odb
source flow/backend_timing.tcl

foreach corner $corner_names {
    read_spef -corner $corner $::env(FLOW_OUT)/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/rmsc_func.sdc
set_propagated_clock [all_clocks]
source flow/open_inputs.tcl

# ---------------------------------------------------------------- paths
set file [open $::env(FLOW_REPORTS)/changed_paths.txt w]
puts $file [format "%-28s %-7s %10s %10s  %s" net corner setup_ps hold_ps endpoint]
foreach net [lsort [lmap object [get_nets eco_rev2_*] {get_full_name $object}]] {
    foreach corner $corner_names {
        set setup [lindex [find_timing_paths -through [get_nets $net] -path_delay max -scene $corner] 0]
        set hold [lindex [find_timing_paths -through [get_nets $net] -path_delay min -scene $corner] 0]
        puts $file [format "%-28s %-7s %10.1f %10.1f  %s" $net $corner \
            [get_property $setup slack] [get_property $hold slack] \
            [get_full_name [get_property $setup endpoint]]]
    }
}
close $file
flow_stage_checks {timed}
