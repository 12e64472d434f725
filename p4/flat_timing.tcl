# ===========================================================================
# flat_timing.tcl: the derivative timed flat, from every level's netlist
# ===========================================================================
# Run in sta, one mode and one corner a session. The top's netlist and
# SPEF, and the pass's netlist with its SPEF under each of the four
# instances, give the whole design as laid out. Writes FLAT_OUT, one line
# per figure: kind, name and value in ps.

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PASS_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rmsc

set passes {}
foreach inst [get_cells -filter "ref_name == rmsc_p4_pass" *] {
    lappend passes [get_full_name $inst]
}
if {[llength $passes] != 4} {
    error "found [llength $passes] passes in the top's netlist"
}
read_spef $::env(TOP_SPEF)
foreach pass $passes {
    read_spef -path $pass $::env(PASS_SPEF)
}

# With FLAT_REFERENCES, a file of lines 'clock pin', the port delays count
# from the registers that the session with the pass's views took as each
# clock's mean arrival, in place of the helper's own choice, which here
# takes the passes' registers into the mean too. Both sessions then time
# the same port budgets, and a gap between them is the views' own.
set references {}
if {[info exists ::env(FLAT_REFERENCES)]} {
    set file [open $::env(FLAT_REFERENCES)]
    foreach line [split [string trim [read $file]] \n] {
        if {[llength $line] != 2} {
            error "unreadable line in $::env(FLAT_REFERENCES): $line"
        }
        dict set references {*}$line
    }
    close $file
    if {![dict size $references]} {
        error "$::env(FLAT_REFERENCES) names no reference register"
    }
    set references_taken {}
    set references_installed 0
    # Once a sourced file (the constraints' helper) has defined
    # at_mean_arrival, it is replaced by the fixed choice.
    proc take_references {command code result op} {
        if {$::references_installed || [info procs ::at_mean_arrival] eq ""} {
            return
        }
        set ::references_installed 1
        proc ::at_mean_arrival {clock} {
            if {![dict exists $::references $clock]} {
                error "no reference register for $clock in $::env(FLAT_REFERENCES)"
            }
            set name [dict get $::references $clock]
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                error "reference register pin $name matches [llength $pin] pins"
            }
            dict set ::references_taken $clock $name
            return [list -clock $clock -reference_pin $pin]
        }
    }
    trace add execution source leave take_references
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if {[dict size $references]} {
    trace remove execution source leave take_references
    if {[lsort [dict keys $references_taken]] ne [lsort [dict keys $references]]} {
        error "the constraints took reference registers for [dict keys $references_taken],\
               not for every clock of $::env(FLAT_REFERENCES)"
    }
    dict for {clock name} $references_taken {
        puts "reference register of $clock: $name"
    }
}

# The passes' macros have a typical view only, as in the pass's own
# constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

set out [open $::env(FLAT_OUT) w]
proc figure {kind name value} {
    puts $::out [format "%s %s %.3f" $kind $name $value]
}

# ---------------------------------------------------------------- whole design
figure setup worst [worst_slack -max]
figure hold worst [worst_slack -min]
figure setup tns [total_negative_slack -max]
figure hold tns [total_negative_slack -min]

# ---------------------------------------------------------------- clock arrival
# Mean arrival of the rising clock at each level's registers, midway between
# early and late, as the port budgets count it
proc arrival_at {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

set means {}
set clock [lindex [get_clocks clk] 0]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
        continue
    }
    set name [get_full_name $pin]
    set level top
    foreach pass $passes {
        if {[string first "$pass/" $name] == 0} {
            set level $pass
        }
    }
    set time [arrival_at $pin clk]
    if {$time ne ""} {
        dict lappend means $level $time
    }
}
dict for {level times} $means {
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    dict set means $level $mean
    figure mean_arrival $level $mean
}

# ---------------------------------------------------------------- interfaces
# Worst slack through the stream and scan pins of each pass, the arrival at its
# inputs against the mean arrival at its own registers, and behind its
# outputs the time that the receiving level takes, against the mean
# arrival at that level's registers. A pin's arrival is read where the
# pass's port net meets its port buffer.
set period [get_property [lindex [get_clocks clk] 0] period]
set uncertainty 30.0
proc pin_arrival {net_name} {
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        if {[get_property $pin is_hierarchical]} continue
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set rise [regexp -all -inline {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text]
        set fall [regexp -all -inline {\(clk \^\) f ([-0-9.]+):([-0-9.]+)} $text]
        set early {}
        set late {}
        foreach {-> low high} [concat $rise $fall] {
            lappend early $low
            lappend late $high
        }
        if {[llength $late]} {
            return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
        }
    }
    return {}
}

set index 0
foreach pass $passes {
    set own [dict get $means $pass]
    set next [expr {$index < 3 ? [lindex $passes [expr {$index + 1}]] : "top"}]
    set receiving [dict get $means $next]
    incr index
    foreach {direction pattern} {in in_* out out_* scan_in scan_in* scan_out scan_out*} {
        set pins [get_pins $pass/$pattern]
        foreach side {max min} {
            set worst 1e9
            foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
            figure [expr {$side eq "max" ? "setup" : "hold"}] $pass/$direction $worst
        }
    }
    set latest -1e9
    set earliest 1e9
    foreach pin [get_pins $pass/in_*] {
        set times [pin_arrival [get_full_name $pin]]
        if {![llength $times]} continue
        set latest [expr {max($latest, [lindex $times 1] - $own)}]
        set earliest [expr {min($earliest, [lindex $times 0] - $own)}]
    }
    figure input_late $pass $latest
    figure input_early $pass $earliest
    set need -1e9
    foreach pin [get_pins $pass/out_*] {
        set times [pin_arrival [get_full_name $pin]]
        if {![llength $times]} continue
        set paths [find_timing_paths -through $pin -path_delay max]
        if {![llength $paths]} continue
        set slack [get_property [lindex $paths 0] slack]
        set need [expr {max($need, $period - $uncertainty + $receiving - $slack - [lindex $times 1])}]
    }
    figure output_need $pass $need
}
# ---------------------------------------------------------------- clock pins
# Worst slack of each kind of crossing between the two clocks, and the load
# of each clock pin, for the integration notes.
foreach {from to} {axil_clk clk clk axil_clk} {
    foreach {side check} {max setup min hold} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
        if {[llength $paths]} {
            figure crossing_$check $from/$to [get_property [lindex $paths 0] slack]
        }
    }
}
foreach port {clk axil_clk} {
    with_output_to_variable text [list report_net -digits 3 $port]
    # The report gives the rising and falling load as a range, low-high.
    if {[regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        figure pin_load $port [expr {$high eq "" ? $low : max($low, $high)}]
    }
}
close $out
puts "== done"
