# ===========================================================================
# top_clocks.tcl: the passes' clock pins balanced against the top's tree
# ===========================================================================

# Insertion delay of the pass's view at one corner: the mean of its least
# and greatest clock tree path, rising, at the view's smallest clock slew.
proc pass_insertion {corner} {
    set files [dict create slow $::env(LIBERTY_FILES) typical $::env(TYPICAL_LIBERTY_FILES) \
        fast $::env(FAST_LIBERTY_FILES)]
    set path [lsearch -inline [dict get $files $corner] *rmsc_p4_pass_*.lib]
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first {pin("clk")} $text]
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text $start]
        if {$at < 0 || ![regexp {cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} [string range $text $at end] -> first]} {
            flow_fail "no $kind of clk in $path"
        }
        lappend values $first
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

proc pass_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "rmsc_p4_pass"} {
            lappend found $inst
        }
    }
    return $found
}

# The passes' register arrival, {pass {pin insertion register}} in ps
proc pass_arrivals {corner} {
    set insertion [pass_insertion $corner]
    set found {}
    foreach inst [pass_instances] {
        set name [$inst getName]
        set pin [clock_arrival_at [sta::find_pin "$name/clk"] clk $corner]
        dict set found [string map {\\ {}} $name] [list $pin $insertion [expr {$pin + $insertion}]]
    }
    return $found
}

proc mean_top_arrival {corner} {
    set times {}
    foreach pin [clock_sink_pins clk] {
        set time [clock_arrival_at $pin clk $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    mean_of $times
}

# Each pass early of the top's mean by more than half a buffer gets delay
# buffers at its clk pin, one at a time. A buffer's delay is taken as at
# least CTS_BALANCE_STEP, so a pass close to the mean gets none.
proc balance_passes {corner} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set target [mean_top_arrival $corner]
    foreach inst [pass_instances] {
        set name [$inst getName]
        set pin_name "[string map {[ \\[ ] \\]} $name]/clk"
        set box [[$inst findITerm clk] getBBox]
        set x [expr {double([$box xMin]) / $dbu}]
        set y [expr {double([$box yMin]) / $dbu - 2.0}]
        set gap [expr {$target - [lindex [dict get [pass_arrivals $corner] [string map {\\ {}} $name]] 2]}]
        set step $::env(CTS_BALANCE_STEP)
        set chain 0
        while {$gap > $step / 2.0 && $chain < 40} {
            insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -load_pins [get_pins $pin_name] \
                -location [list $x $y] -buffer_name pass_clock_delay -net_name pass_clock_delay
            incr chain
            estimate_parasitics -placement
            set left [expr {$target - [lindex [dict get [pass_arrivals $corner] [string map {\\ {}} $name]] 2]}]
            set step [expr {max($gap - $left, $::env(CTS_BALANCE_STEP))}]
            set gap $left
        }
        puts [format "Pass balance: %s, %d buffers at clk, registers %.1f ps from the top's mean at the %s corner" \
            [string map {\\ {}} $name] $chain [expr {-$gap}] $corner]
    }
}

# Pin arrival, insertion and register arrival of each pass against the
# top's mean, at every corner
proc report_pass_clocks {report} {
    set file [open $report w]
    puts $file "Passes against the top's clk registers (ps)\n"
    puts $file [format "%-8s %-18s %9s %9s %9s %9s %9s" corner pass pin insertion registers top_mean offset]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set mean [mean_top_arrival $corner]
        dict for {name figures} [pass_arrivals $corner] {
            lassign $figures pin insertion registers
            puts $file [format "%-8s %-18s %9.1f %9.1f %9.1f %9.1f %9.1f" $corner $name $pin $insertion $registers \
                $mean [expr {$registers - $mean}]]
        }
    }
    close $file
}
