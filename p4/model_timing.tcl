# ===========================================================================
# model_timing.tcl: the derivative's top timed with the pass's views
# ===========================================================================
# Run in sta, one mode and one corner a session, as sign-off times the top:
# the top's netlist and SPEF, each pass by its Liberty view. Writes the
# worst slack through each pass's stream and scan pins to MODEL_OUT, in the lines of
# flat_timing.tcl, and the reference register of each clock's port delays to
# MODEL_REFERENCES.

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design rmsc
read_spef $::env(TOP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The register that the constraints took as each clock's mean arrival, for
# the flat session that compares with this one
set references [open $::env(MODEL_REFERENCES) w]
set seen {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    if {![regexp {^([^,]+),} $key -> clock]} {
        error "unreadable reference register entry $key"
    }
    if {$clock in $seen} {
        error "the constraints took two reference registers for $clock"
    }
    lappend seen $clock
    puts $references "$clock [get_full_name $::clock_arrival::chosen($key)]"
}
if {![llength $seen]} {
    error "the constraints took no reference register"
}
close $references

set out [open $::env(MODEL_OUT) w]
puts $out [format "setup worst %.3f" [worst_slack -max]]
puts $out [format "hold worst %.3f" [worst_slack -min]]
foreach inst [get_cells -filter "ref_name == rmsc_p4_pass" *] {
    set pass [get_full_name $inst]
    # The view's inputs end their paths, and its outputs pass them on.
    foreach {direction pattern way} {in in_* -to out out_* -through scan_in scan_in* -to scan_out scan_out* -through} {
        set pins [get_pins $pass/$pattern]
        foreach side {max min} {
            set worst 1e9
            foreach path [find_timing_paths $way $pins -path_delay $side -group_path_count 1000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
            puts $out [format "%s %s/%s %.3f" [expr {$side eq "max" ? "setup" : "hold"}] $pass $direction $worst]
        }
    }
}
close $out
puts "== done"
