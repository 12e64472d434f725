# ===========================================================================
# clock_report.tcl: insertion, skew, crossing and port spread per corner
# ===========================================================================
# A register's arrival is taken midway between its early and late clock
# arrival, as the port budgets take it. Macros and clock gates are no
# registers here.

proc clock_sink_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        lappend pins $pin
    }
    return $pins
}

proc clock_arrival_at {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc clock_slew_at {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
    set worst 0.0
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

# Registers on the paths of the ports, the first after an input and the
# last before an output. scan_en and test_mode are held low in the
# functional mode and reach every scan flop, so they are left out.
proc port_register_pins {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {scan_en test_mode}} {
            lappend inputs $port
        }
    }
    set cells {}
    set pins [concat \
        [get_fanout -from $inputs -endpoints_only] \
        [get_fanin -to [all_outputs] -startpoints_only]]
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_macro]} {
            dict set cells [get_full_name $cell] 1
        }
    }
    return [dict keys $cells]
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc report_clock_trees {report} {
    set corners [lmap scene [sta::scenes] {$scene name}]
    set file [open $report w]
    puts $file "Clock trees, arrival at register clock pins (ps)"
    puts $file ""

    set arrivals {}
    set pin_names {}
    foreach clock {clk axil_clk} {
        set pins [clock_sink_pins $clock]
        foreach pin $pins {
            dict set pin_names [get_full_name [get_cells -of_objects $pin]] $clock $pin
        }
        puts $file [format "%-9s %-8s %7s %9s %9s %9s %9s %9s" clock corner sinks min mean max spread slew_max]
        foreach corner $corners {
            set times {}
            set slew 0.0
            foreach pin $pins {
                set time [clock_arrival_at $pin $clock $corner]
                if {$time eq ""} continue
                lappend times $time
                dict set arrivals $clock $corner [get_full_name $pin] $time
            }
            if {$corner eq "typical" || [llength $corners] == 1} {
                foreach pin $pins {
                    set slew [expr {max($slew, [clock_slew_at $pin $corner])}]
                }
                set slew_text [format %9.1f $slew]
            } else {
                set slew_text [format %9s -]
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            dict set means $clock $corner [mean_of $times]
            puts $file [format "%-9s %-8s %7d %9.1f %9.1f %9.1f %9.1f %s" $clock $corner [llength $times] \
                $low [dict get $means $clock $corner] $high [expr {$high - $low}] $slew_text]
        }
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

    puts $file "\nMean arrival of clk less that of axil_clk\n"
    foreach corner $corners {
        puts $file [format "%-8s %9.1f" $corner [expr {[dict get $means clk $corner] - [dict get $means axil_clk $corner]}]]
    }

    # Port registers against the mean of their clock, at every corner.
    puts $file "\nPort registers, largest distance from the mean arrival\n"
    puts $file [format "%-9s %-8s %9s %9s  %s" clock corner registers worst_ps register]
    set port_cells [port_register_pins]
    foreach clock {clk axil_clk} {
        foreach corner $corners {
            set worst 0.0
            set worst_name ""
            set count 0
            foreach cell $port_cells {
                if {![dict exists $pin_names $cell $clock]} continue
                set pin [get_full_name [dict get $pin_names $cell $clock]]
                if {![dict exists $arrivals $clock $corner $pin]} continue
                incr count
                set distance [expr {abs([dict get $arrivals $clock $corner $pin] - [dict get $means $clock $corner])}]
                if {$distance > $worst} {
                    set worst $distance
                    set worst_name $cell
                }
            }
            puts $file [format "%-9s %-8s %9d %9.1f  %s" $clock $corner $count $worst $worst_name]
        }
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
