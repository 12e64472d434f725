# ===========================================================================
# checks.tcl: checks that stop the flow on a broken floorplan or constraint
# ===========================================================================

proc flow_fail {message} {
    puts "FLOW CHECK FAILED: $message"
    error $message
}

# ---------------------------------------------------------------- macros
# Placed, R0 or MY, on the manufacturing grid, inside the core, pins on
# their M4 tracks and no two overlapping.
proc check_macros {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid_step [expr {round([$tech getManufacturingGrid])}]
    set core [$block getCoreArea]
    set m4 [$tech findLayer M4]
    set m4_tracks [[$block findTrackGrid $m4] getGridY]
    set m4_origin [lindex $m4_tracks 0]
    set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            flow_fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            flow_fail "macro $name is turned [$inst getOrient]"
        }
        set box [$inst getBBox]
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid_step != 0} {
                flow_fail "macro $name is off the manufacturing grid"
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fail "macro $name lies outside the core"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set pin [$iterm getBBox]
            set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {($centre - $m4_origin) % $m4_pitch != 0} {
                flow_fail "macro $name has pin [[$iterm getMTerm] getName] off the M4 tracks"
            }
        }
        foreach other $boxes {
            lassign $other other_name other_box
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                flow_fail "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name $box]
    }
    puts "Check: [llength $boxes] macros fixed, unturned, on grid and track, inside the core, apart"
}

# ---------------------------------------------------------------- supply
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                if {[incr open] <= 10} {
                    puts "  open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        flow_fail "$open supply pins are not on a supply net"
    }
    puts "Check: every supply pin is on a supply net"
}

proc check_supply_nets {args} {
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
    puts "Check: VDD and VSS are each in one piece"
}

# ---------------------------------------------------------------- constraints
# check_setup gives 1 when it finds nothing.
proc check_constraints {} {
    if {![check_setup -unconstrained_endpoints -no_clock -verbose]} {
        flow_fail "the constraints leave endpoints or registers untimed"
    }
    puts "Check: every endpoint is constrained"
}

# ---------------------------------------------------------------- M7 tracks
# No supply shape on M7 within spacing of a reserved track.
proc check_reserved_tracks {} {
    set block [ord::get_db_block]
    set m7 [[ord::get_db_tech] findLayer M7]
    set keep_out [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
    set centres {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m7} {
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    if {![llength $centres]} {
        flow_fail "no M7 track is reserved"
    }
    set centres [lsort -integer $centres]
    set clashes 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                set spans {}
                if {[$box isVia]} {
                    foreach shape [$box getViaBoxes] {
                        if {[$shape getTechLayer] eq $m7} {
                            lappend spans [list [$shape xMin] [$shape xMax]]
                        }
                    }
                } elseif {[$box getTechLayer] eq $m7} {
                    lappend spans [list [$box xMin] [$box xMax]]
                }
                foreach span $spans {
                    lassign $span x_min x_max
                    set at [lsearch -integer -sorted -bisect $centres $x_max]
                    foreach index [list [expr {$at - 1}] $at [expr {$at + 1}]] {
                        set centre [lindex $centres $index]
                        if {$centre ne "" && $x_max > $centre - $keep_out && $x_min < $centre + $keep_out} {
                            incr clashes
                        }
                    }
                }
            }
        }
    }
    if {$clashes > 0} {
        flow_fail "$clashes supply shapes on M7 come within spacing of a reserved track"
    }
    puts "Check: [llength $centres] reserved M7 tracks, no supply shape near one"
}

# ---------------------------------------------------------------- scan
# Follow a clock pin back through clock gates and buffers to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inputs {}
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs $pin
            }
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    return ""
}

# Each chain runs from scan_in[i] to scan_out[i] through SI and QN, with
# buffers that repair may have put on the way. Every scan flop is on
# exactly one chain, and a chain keeps to one clock.
proc chain_step {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[[$inst getMaster] findMTerm SI] eq "NULL"} {
                set outputs {}
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend outputs [$pin getNet]
                    }
                }
                if {[llength [$inst getITerms]] <= 4 && [llength $outputs] == 1} {
                    lappend nets [lindex $outputs 0]
                }
            }
        }
    }
    return [list $flops $ports]
}

proc check_scan_chains {} {
    set block [ord::get_db_block]
    set seen {}
    set flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
            incr flops
        }
    }
    for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set clock ""
        set length 0
        while {1} {
            lassign [chain_step $net] next ports
            if {[llength $next] > 1} {
                flow_fail "chain $index forks after [llength $next] flops"
            }
            if {![llength $next]} break
            set next [lindex $next 0]
            if {[dict exists $seen [$next getName]]} {
                flow_fail "chain $index meets [$next getName] a second time"
            }
            dict set seen [$next getName] $index
            set domain [clock_port [$next findITerm CLK]]
            if {$clock eq ""} {
                set clock $domain
            } elseif {$domain ne $clock} {
                flow_fail "chain $index runs from $clock into $domain at [$next getName]"
            }
            incr length
            set net [[$next findITerm QN] getNet]
        }
        if {$length == 0 || "scan_out\[$index\]" ni $ports} {
            flow_fail "chain $index holds $length flops and does not end on scan_out\[$index\]"
        }
    }
    if {[dict size $seen] != $flops} {
        flow_fail "[expr {$flops - [dict size $seen]}] of $flops scan flops are on no chain"
    }
    puts "Check: $::env(SCAN_CHAINS) chains hold all $flops scan flops once each"
}

# ---------------------------------------------------------------- taps
# Every row holds a tap. Once cells are placed, each lies within TAP_LIMIT
# of a tap on both of its wells, each well being shared with the row above
# or below.
proc check_taps {{cells 0}} {
    set block [ord::get_db_block]
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(TAP_CELL)} continue
        lassign [$inst getLocation] x y
        dict lappend taps $y [expr {$x + [[$inst getMaster] getWidth] / 2}]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set found 0
        if {[dict exists $taps [$box yMin]]} {
            foreach x [dict get $taps [$box yMin]] {
                if {$x > [$box xMin] && $x < [$box xMax]} {
                    set found 1
                    break
                }
            }
        }
        if {!$found} {
            flow_fail "row [$row getName] has no tap"
        }
    }
    if {!$cells} {
        puts "Check: every row holds a tap"
        return
    }

    dict for {y xs} $taps {
        dict set taps $y [lsort -integer $xs]
    }
    set limit [expr {round($::env(TAP_LIMIT) * [$block getDbUnitsPerMicron])}]
    set worst 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        set centre [expr {$x + [$master getWidth] / 2}]
        set distance {}
        foreach row_y [list [expr {$y - [$master getHeight]}] $y [expr {$y + [$master getHeight]}]] {
            set nearest 1e12
            if {[dict exists $taps $row_y]} {
                set xs [dict get $taps $row_y]
                set at [lsearch -integer -sorted -bisect $xs $centre]
                foreach index [list $at [expr {$at + 1}]] {
                    set tap_x [lindex $xs $index]
                    if {$tap_x ne ""} {
                        set nearest [expr {min($nearest, abs($tap_x - $centre))}]
                    }
                }
            }
            lappend distance $nearest
        }
        lassign $distance below own above
        set well [expr {max(min($own, $below), min($own, $above))}]
        if {$well > $limit} {
            flow_fail "[$inst getName] lies [expr {$well / 1000.0}] um from a tap"
        }
        set worst [expr {max($worst, $well)}]
    }
    puts [format "Check: every cell within %.1f um of a tap on both wells" [expr {double($worst) / [$block getDbUnitsPerMicron]}]]
}
