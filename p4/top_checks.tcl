# ===========================================================================
# top_checks.tcl: flow checks of a top that holds hardened passes
# ===========================================================================
# The base's checks follow a chain from flop to flop and take every macro
# pin to lie on an M4 track. At this top the chains run through the passes
# and a pass has pins on M5 too, so these two checks take their place.

# ---------------------------------------------------------------- macros
# Fixed, unturned, on the manufacturing grid, inside the core, apart, and
# every signal pin on a track of its own layer.
proc check_top_macros {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid_step [expr {round([$tech getManufacturingGrid])}]
    set core [$block getCoreArea]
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
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [$geometry getTechLayer]
                    set grid [$block findTrackGrid $layer]
                    set pin [$iterm getBBox]
                    if {[$layer getDirection] eq "HORIZONTAL"} {
                        set tracks [$grid getGridY]
                        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
                    } else {
                        set tracks [$grid getGridX]
                        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
                    }
                    set origin [lindex $tracks 0]
                    set pitch [expr {[lindex $tracks 1] - $origin}]
                    if {($centre - $origin) % $pitch != 0} {
                        flow_fail "macro $name has pin [[$iterm getMTerm] getName] off the [$layer getName] tracks"
                    }
                }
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
    puts "Check: [llength $boxes] macros and passes fixed, unturned, on grid and track, inside the core, apart"
}

# ---------------------------------------------------------------- scan
# What a chain net reaches through buffers: {flops passes ports}, the
# flops on their SI, the passes on their scan_in[index].
proc chain_reach {net index} {
    set flops {}
    set passes {}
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
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[$master getName] eq "rmsc_p4_pass" && [[$iterm getMTerm] getName] eq "scan_in\[$index\]"} {
                lappend passes $inst
            } elseif {[$master findMTerm SI] eq "NULL" && ![$master isBlock]} {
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
    return [list $flops $passes $ports]
}

# Chain i runs from scan_in[i] through the top's flops to scan_in[i] of
# pass 0, from scan_out[i] of each pass to scan_in[i] of the next, and from
# scan_out[i] of pass 3 through the top's flops to scan_out[i], with the
# buffers that repair may have put on the way. The passes' own chains are
# checked in their layout.
proc check_top_scan_chains {} {
    set block [ord::get_db_block]
    set flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
            incr flops
        }
    }
    set seen {}
    for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set pass 0
        while {1} {
            lassign [chain_reach $net $index] next into ports
            if {[llength $next] + [llength $into] > 1} {
                flow_fail "chain $index forks"
            }
            if {[llength $into]} {
                set name [string map {\\ {}} [[lindex $into 0] getName]]
                if {$name ne "g_pass\[$pass\].u_pass"} {
                    flow_fail "chain $index enters $name where pass $pass was due"
                }
                incr pass
                set net [[[lindex $into 0] findITerm "scan_out\[$index\]"] getNet]
                if {$net eq "NULL"} {
                    flow_fail "chain $index ends open at $name"
                }
                continue
            }
            if {![llength $next]} break
            set next [lindex $next 0]
            if {[dict exists $seen [$next getName]]} {
                flow_fail "chain $index meets [$next getName] a second time"
            }
            dict set seen [$next getName] $index
            set net [[$next findITerm QN] getNet]
        }
        if {$pass != 4 || "scan_out\[$index\]" ni $ports} {
            flow_fail "chain $index passes $pass passes and does not end on scan_out\[$index\]"
        }
    }
    if {[dict size $seen] != $flops} {
        flow_fail "[expr {$flops - [dict size $seen]}] of $flops scan flops are on no chain"
    }
    puts "Check: $::env(SCAN_CHAINS) chains run through the four passes and hold all $flops top flops once each"
}
