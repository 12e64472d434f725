# ===========================================================================
# round1.tcl: ECO round 1, hold window of the clock crossings
# ===========================================================================
# At 1.0 GHz the routed base fails no setup or hold check. The crossings
# from axil_clk to clk meet hold by only a few ps at FF, which is all the
# arrival difference that chip integration could leave between the two
# clock pins in that direction. This round pads those paths until both
# directions take an arrival difference of ECO_WINDOW_PS.

source eco/eco_timing.tcl
flow_stage_start route
set round $::env(ECO_ROUND)
set window $::env(ECO_WINDOW_PS)

report_corner_timing eco_round${round}_before func "parasitics of the round's input, clk period 1000 ps"
set file [open $::env(FLOW_REPORTS)/eco_round${round}_failing.txt w]
puts $file "Endpoints failing at 1.0 GHz before the round"
set failing [expr {[report_failing $file max] + [report_failing $file min]}]
puts $file "$failing endpoints"
close $file

# ---------------------------------------------------------------- base cells
# Cells of the input database, with their master and place, to count the
# round's changes by kind
set block [ord::get_db_block]
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ---------------------------------------------------------------- crossing window
# The window is added to the hold uncertainty of the crossings alone, so
# that only their endpoints miss hold and get padded. It is taken off again
# before the round is timed.
foreach {from to} {axil_clk clk clk axil_clk} {
    set_clock_uncertainty -hold [expr {8 + $window}] -from [get_clocks $from] -to [get_clocks $to]
}
set crossing_ends [sta::endpoint_violation_count min]
puts "Crossing endpoints under the window: $crossing_ends"

# ---------------------------------------------------------------- repair
# Only the padding cells may move. Every other cell is locked in place, and
# the fillers make room for the new ones.
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
repair_timing -hold -hold_margin 0 -skip_cell_moves -match_cell_footprint
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# ---------------------------------------------------------------- changes
# Nets at a new, resized or moved cell lose their wires and are routed again
set added {}
set resized {}
set moved {}
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend added $name
    } else {
        lassign [dict get $start $name] master x y
        if {$master ne [[$inst getMaster] getName]} {
            lappend resized $name
        } elseif {[list $x $y] ne [$inst getLocation]} {
            lappend moved $name
        } else {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "Round $round: [llength $added] added, [llength $resized] resized, [llength $moved] moved, [dict size $nets] nets rerouted"

# ---------------------------------------------------------------- route
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route \
    -output_drc $::env(FLOW_REPORTS)/eco_round${round}_drc.rpt \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
    -verbose 1

# ---------------------------------------------------------------- save and time
source eco/eco_save.tcl
foreach corner $corner_names {
    read_spef -corner $corner $::env(FLOW_OUT)/6_final.spef
}
foreach {from to} {axil_clk clk clk axil_clk} {
    set_clock_uncertainty -hold 8 -from [get_clocks $from] -to [get_clocks $to]
}
report_corner_timing eco_round${round} func "parasitics extracted after the round, clk period 1000 ps"
write_round_summary $round [format "added %d resized %d moved %d crossing_ends %d window_ps %s" \
    [llength $added] [llength $resized] [llength $moved] $crossing_ends $window]

check_reserved_tracks
check_taps 1
check_supply_pins
check_supply_nets
flow_stage_checks {placement power_grid routed route_violations clocked timed setup hold limits}
