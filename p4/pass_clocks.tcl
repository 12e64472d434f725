# ===========================================================================
# pass_clocks.tcl: clock report of a level with clk alone
# ===========================================================================
# The base's report for a level without axil_clk. Its mean arrival at the
# registers is the insertion delay that the top balances at the clk pin.

proc report_clock_trees {report} {
    set corners [lmap scene [sta::scenes] {$scene name}]
    set file [open $report w]
    puts $file "Clock tree of clk, arrival at register clock pins (ps)"
    puts $file ""

    set pins [clock_sink_pins clk]
    puts $file [format "%-8s %7s %9s %9s %9s %9s %9s" corner sinks min mean max spread slew_max]
    set arrivals {}
    foreach corner $corners {
        set times {}
        foreach pin $pins {
            set time [clock_arrival_at $pin clk $corner]
            if {$time eq ""} continue
            lappend times $time
            dict set arrivals $corner [get_full_name [get_cells -of_objects $pin]] $time
        }
        set slew_text [format %9s -]
        if {$corner eq "typical" || [llength $corners] == 1} {
            set slew 0.0
            foreach pin $pins {
                set slew [expr {max($slew, [clock_slew_at $pin $corner])}]
            }
            set slew_text [format %9.1f $slew]
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        dict set means $corner [mean_of $times]
        puts $file [format "%-8s %7d %9.1f %9.1f %9.1f %9.1f %s" $corner [llength $times] \
            $low [dict get $means $corner] $high [expr {$high - $low}] $slew_text]
    }

    puts $file "\nMacro clock pins\n"
    puts $file [format "%-8s %7s %9s %9s %9s" corner macros min mean max]
    set macro_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_pins [sta::find_pin "[$inst getName]/clk"]
        }
    }
    foreach corner $corners {
        set times [lmap pin $macro_pins {clock_arrival_at $pin clk $corner}]
        puts $file [format "%-8s %7d %9.1f %9.1f %9.1f" $corner [llength $times] \
            [tcl::mathfunc::min {*}$times] [mean_of $times] [tcl::mathfunc::max {*}$times]]
    }

    puts $file "\nPort registers, largest distance from the mean arrival\n"
    puts $file [format "%-8s %9s %9s  %s" corner registers worst_ps register]
    set port_cells [port_register_pins]
    foreach corner $corners {
        set worst 0.0
        set worst_name ""
        set count 0
        foreach cell $port_cells {
            if {![dict exists $arrivals $corner $cell]} continue
            incr count
            set distance [expr {abs([dict get $arrivals $corner $cell] - [dict get $means $corner])}]
            if {$distance > $worst} {
                set worst $distance
                set worst_name $cell
            }
        }
        puts $file [format "%-8s %9d %9.1f  %s" $corner $count $worst $worst_name]
    }

    puts $file "\nWorst skew between registers joined by a path, clock gates included\n"
    close $file
    foreach {corner side} {slow setup fast hold} {
        if {$corner ni $corners} continue
        with_output_to_variable text [list report_clock_skew -$side -scenes $corner -digits 1]
        set file [open $report a]
        puts $file "$corner, $side"
        puts $file $text
        close $file
    }
    puts "Clock report: $report"
}
