# ===========================================================================
# view_timing.tcl: port checks and clock-to-output of the routed block
# ===========================================================================
# Run in sta, one corner a session, under the constraints of that corner's
# Liberty view. Writes one line per arc: kind, port, data edge, clock and
# value in ps, with the clock pin at zero slew and no load on the outputs,
# which is the first entry of each table in the view.

foreach lib $::env(READ_LIBS) {
    read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)
read_spef $::env(READ_SPEF)

# The view is written without driving cells, and its tables start at no
# load, so both are left out here. Port delays are set below.
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
set bare $::env(VIEW_OUT).sdc
set file [open $bare w]
puts $file [regsub -all -line {^(set_driving_cell|set_load|set_input_delay|set_output_delay)\M.*$} $text {}]
close $file
read_sdc $bare

set out [open $::env(VIEW_OUT) w]
set inputs [all_inputs -no_clocks]

# ---------------------------------------------------------------- checks
# Setup is data delay less capture latency plus the setup time, hold the
# capture latency less data delay plus the hold time, each the worst over
# the registers that the port reaches, with the constraints' derates.
# The inputs get a zero delay against one clock at a time. With both
# clocks at once, the paths that one clock launches crowd out those of the
# other at a shared endpoint, and arcs go missing.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set worst [dict create]
            foreach end [find_timing_paths -${edge}_from $port -path_delay min_max \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                set target [$end target_clk]
                if {$target eq "NULL" || [get_name $target] ne $clock_name} {
                    continue
                }
                set data [$end data_arrival_time]
                set latency [$end target_clk_delay]
                set margin [$end margin]
                if {[$end min_max] eq "max"} {
                    set kind setup
                    set value [expr {$data - $latency + $margin}]
                } else {
                    set kind hold
                    set value [expr {$latency - $data + $margin}]
                }
                if {![dict exists $worst $kind] || $value > [dict get $worst $kind]} {
                    dict set worst $kind $value
                }
            }
            dict for {kind value} $worst {
                puts $out [format "%s %s %s %s %.3f" $kind $name $edge $clock_name [sta::time_sta_ui $value]]
            }
        }
    }
    unset_input_delay -clock $clock $inputs
}

# ---------------------------------------------------------------- clock to output
# A timer derates a cell's delays but not its checks, so the view holds
# the delays without the derates and the checks with them.
unset_timing_derate
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach side {max min} {
            set worst [dict create]
            foreach end [find_timing_paths -unconstrained -${edge}_to $port -path_delay $side \
                             -group_path_count 100 -endpoint_path_count 100] {
                set clock [get_property $end startpoint_clock]
                if {$clock eq ""} {
                    continue
                }
                set clock [get_name $clock]
                set value [sta::time_sta_ui [$end data_arrival_time]]
                if {![dict exists $worst $clock]
                    || ($side eq "max" ? $value > [dict get $worst $clock] : $value < [dict get $worst $clock])} {
                    dict set worst $clock $value
                }
            }
            dict for {clock value} $worst {
                puts $out [format "%s %s %s %s %.3f" [expr {$side eq "max" ? "late" : "early"}] $name $edge $clock $value]
            }
        }
    }
}
close $out
puts "== done"
