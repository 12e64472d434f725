# ===========================================================================
# handoff_sdc.tcl: stand-alone SDC of one mode at one corner
# ===========================================================================
# Run in sta, one corner a session, reading the layout as the hand-off
# views hold it (netlist and SPEF), as the sign-off's timer and the chip's
# timing read them. The constraints count port budgets from the register
# nearest each clock's mean arrival, and that choice follows the timer's
# arrivals to a tenth of a picosecond, so it is made where the file will
# be read. The constraints are evaluated twice. The timer reads them, to
# find the clock arrival that the port delays count from, and a second
# interpreter replays them with every port delay turned into a plain
# number against its clock.

set corner $::env(HANDOFF_CORNER)
set corner_names [list $corner]
set corner_views [dict create \
    slow    $::env(LIBERTY_FILES) \
    typical $::env(TYPICAL_LIBERTY_FILES) \
    fast    $::env(FAST_LIBERTY_FILES)]
foreach lib [dict get $corner_views $corner] {
    read_liberty $lib
}
read_verilog $::env(FLOW_OUT)/6_final.v
link_design rmsc
read_spef $::env(FLOW_OUT)/6_final.spef

set mode $::env(HANDOFF_MODE)
set constraints constraints/rmsc_$mode.sdc
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- clock arrival
# Rising-edge arrival at the register that the constraints take as the
# reference of each clock, {clock {corner {early late}}} in ps.
set arrival {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin [lindex [at_mean_arrival $name] end]
    set pin_name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $name arrival at $pin_name at $corner: $text"
    }
    dict set arrival $name $corner [list $early $late]
    puts [format "%-9s %-8s early %9.3f late %9.3f ps at %s" $name $corner $early $late $pin_name]
}

# ---------------------------------------------------------------- replay
set writer_procs {
    rename ::source ::source_file
    set out [open $path a]
    set last ""

    proc emit {command words} {
        global out last
        if {$command ne $last} {
            puts $out ""
            set last $command
        }
        puts $out [join [linsert $words 0 $command]]
    }

    proc word {text} {
        if {[string match {\[*\]} $text] || [string is double -strict $text] || [string is wordchar -strict $text]} {
            return $text
        }
        if {[string match -* $text]} {
            return $text
        }
        return "{[join $text]}"
    }

    proc query {command args} {
        return "\[[join [concat $command [lmap arg $args { word $arg }]]]\]"
    }
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
                     all_inputs all_outputs all_clocks all_registers} {
        interp alias {} $command {} query $command
    }

    proc plain {command args} {
        emit $command [lmap arg $args { word $arg }]
    }
    foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                     set_clock_transition set_clock_groups set_propagated_clock set_case_analysis
                     set_multicycle_path set_false_path set_max_delay set_min_delay set_timing_derate
                     set_driving_cell set_input_transition set_load set_max_transition set_max_fanout
                     set_max_capacitance set_disable_timing group_path} {
        interp alias {} $command {} plain $command
    }

    # The helper's own file is skipped. Any other sourced file would hold
    # constraints that this replay cannot see, so it stops there.
    proc source {file} {
        if {[file normalize $file] ne [file normalize $::env(SDC_HELPER_DIR)/sdc.tcl]} {
            error "constraints source $file, which the replay does not follow"
        }
    }

    proc at_mean_arrival {clock} {
        return [list -clock $clock -reference_pin mean_arrival]
    }

    proc port_delay {command args} {
        global arrival
        set clock ""
        set reference 0
        set flags {}
        set values {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set arg [lindex $args $index]
            if {$arg eq "-clock"} {
                set clock [lindex $args [incr index]]
            } elseif {$arg eq "-reference_pin"} {
                incr index
                set reference 1
            } elseif {[string match -* $arg] && ![string is double -strict $arg]} {
                lappend flags $arg
            } else {
                lappend values $arg
            }
        }
        lassign $values delay objects
        set sides {}
        foreach side {max min} {
            if {"-$side" in $flags} {
                lappend sides $side
            }
        }
        if {![llength $sides]} {
            set sides {max min}
        }
        set flags [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
        foreach side $sides {
            set value $delay
            if {$reference} {
                lassign [dict get $arrival $clock] early late
                set shift [expr {$side eq "max" ? $late : $early}]
                set value [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
            }
            set words [list [format %.3f $value]]
            if {$clock ne ""} {
                lappend words -clock $clock
            }
            emit $command [list {*}$words {*}$flags -$side [word $objects]]
        }
    }
    interp alias {} set_input_delay {} port_delay set_input_delay
    interp alias {} set_output_delay {} port_delay set_output_delay
}

foreach corner $corner_names {
    set path $::env(VIEWS_OUT)/rmsc_${mode}_$corner.sdc
    set header [open $path w]
    puts $header "# [string repeat = 75]"
    puts $header "# rmsc_${mode}_$corner.sdc: $mode mode at the $corner corner, for hand-off"
    puts $header "# [string repeat = 75]"
    puts $header "# Generated by flow/handoff_sdc.tcl from $constraints and the routed"
    puts $header "# layout in $::env(FLOW_OUT). Do not edit."
    puts $header "#"
    puts $header "# Times in ps, loads in fF."
    puts $header "#"
    puts $header "# Each port delay holds the clock's arrival at the register nearest its"
    puts $header "# mean arrival at the registers of this layout, late for -max and early"
    puts $header "# for -min. The constraints count port budgets from that arrival, and a"
    puts $header "# plain number keeps the file free of register names and of any helper."
    puts $header "# The arrival moves with the corner, so each corner has its own file."
    puts $header "#"
    puts $header [format "# %-24s %10s %10s" "Clock arrival (ps)" early late]
    dict for {name corners} $arrival {
        puts $header [format "# %-24s %10.3f %10.3f" $name {*}[dict get $corners $corner]]
    }
    close $header

    set writer [interp create]
    $writer eval [list set path $path]
    $writer eval [list set arrival [dict map {name corners} $arrival { dict get $corners $corner }]]
    $writer eval $writer_procs
    $writer eval [list source_file $constraints]
    $writer eval {
        puts $out "\n# The clock trees are built."
        puts $out "set_propagated_clock \[all_clocks\]"
        close $out
    }
    interp delete $writer
    puts "Wrote $path"
}
