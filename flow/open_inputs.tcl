# ===========================================================================
# open_inputs.tcl: unloaded inputs timed against their bare clock
# ===========================================================================

# Inputs that drive nothing (unused address and data bits) get their delay
# against the bare clock. With a reference pin, the timer of the layout
# tool lists them as unconstrained endpoints, which sign-off's timer does
# not. Their delay times no path, so its value is of no account.
set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} continue
    foreach path [find_timing_paths -from $port -unconstrained] {
        set clock [get_name [get_property $path startpoint_clock]]
        set_input_delay 0 -clock $clock $port
        puts "Open input [get_full_name $port]: delay against $clock alone"
    }
}
