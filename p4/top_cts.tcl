# ===========================================================================
# top_cts.tcl: the derivative top's clock trees, passes balanced, repair
# ===========================================================================

source flow/corners.tcl
read_db $::env(FLOW_OUT)/4_place.odb
source flow/constraints.tcl
source flow/clock_report.tcl
source p4/stage_timing.tcl
source p4/top_checks.tcl
source p4/top_clocks.tcl
source flow/backend_timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wires are priced by the extraction rules, and clock trunks by the layers
# that they will be routed on (M4 to M7). The platform's wire values put
# the clk tree 10% later than its extraction, which would upset the
# balance of the two trees.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# ---------------------------------------------------------------- clock gates
# Each gate drives the datapath of one pass or of the front units. It is
# moved to the middle of its registers, so that its gated tree starts from
# there and not from the enable logic where placement left it.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr count
    }
    $inst setLocation [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}]
    puts [format "Clock gate %s: %d registers, moved to %.1f %.1f um" [$inst getName] $count \
        [expr {$x_sum / $count / $dbu}] [expr {$y_sum / $count / $dbu}]]
}
detailed_placement

# ---------------------------------------------------------------- macro clock pins
# The tree builder would give the four raw line macros a tree of their
# own, clocked well ahead of the registers around them, which costs hold
# buffers on every macro input. Their clock pins are taken off for the
# tree and put back on the register tree after it. The passes stay on, as
# sinks whose insertion delay the builder reads from their timing views.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set iterm [$inst findITerm clk]
    dict set macro_clocks [$inst getName] $iterm
    $iterm disconnect
}
puts "Macros: [dict size $macro_clocks] clock pins taken off for the tree"

set free_sinks {}
foreach iterm [[$block findNet clk] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend free_sinks $iterm
    }
}

# ---------------------------------------------------------------- trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf BUFx16f_ASAP7_75t_L \
    -max_sink_slew $::env(CTS_SINK_SLEW) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -clone_clock_gates

# ---------------------------------------------------------------- macros on the tree
# A macro clock pin loads 25 fF, as much as a whole leaf of registers, so
# each macro gets a buffer of its own beside its pin. The buffer is fed
# from the net that feeds the nearest leaf buffer of the free tree, which
# puts the macro one level down like the registers around it.
set leaves {}
foreach iterm $free_sinks {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
}
dict for {name iterm} $macro_clocks {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    dict for {leaf_name leaf} $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    foreach pin [$best getITerms] {
        if {[$pin isInputSignal]} {
            set feed [$pin getNet]
        }
    }
    $iterm connect $feed
    insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) \
        -load_pins [get_pins "[string map {[ \\[ ] \\]} $name]/clk"] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name macro_clock -net_name macro_clock
    puts [format "Macro %s: fed from %s, beside leaf %s %.1f um away" \
        $name [$feed getName] [$best getName] [expr {$best_distance / $dbu}]]
}
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- clock balance
# The register file's tree is a tenth as deep as the core's, and the SDC
# times every crossing as one clk period. A chain of buffers at the
# axil_clk port brings its mean arrival to that of clk at the slow corner.
proc mean_arrival {clock corner} {
    set times {}
    foreach pin [clock_sink_pins $clock] {
        set time [clock_arrival_at $pin $clock $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    mean_of $times
}

set core_mean [mean_arrival clk slow]
set port_box [[$block findBTerm axil_clk] getBBox]
set chain_x [expr {double([$port_box xMin]) / $dbu}]
set chain_y [expr {double([$port_box yMin]) / $dbu - 4.0}]
set gap [expr {$core_mean - [mean_arrival axil_clk slow]}]
set step 0.0
set chain 0
while {$gap > $step / 2.0 && $chain < 40} {
    insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -net [get_nets axil_clk] \
        -location [list $chain_x $chain_y] -buffer_name axil_clock_delay -net_name axil_clock_delay
    incr chain
    estimate_parasitics -placement
    set left [expr {$core_mean - [mean_arrival axil_clk slow]}]
    set step [expr {$gap - $left}]
    set gap $left
}
puts [format "Clock balance: %d buffers on axil_clk, %.1f ps short of clk at the slow corner" $chain $gap]
detailed_placement

# ---------------------------------------------------------------- passes
# Each pass's registers are clocked its view's insertion delay after its
# clk pin. A chain of delay buffers at a pass's pin brings their mean
# arrival to that of the top's clk registers at the slow corner.
balance_passes slow
detailed_placement

# ---------------------------------------------------------------- port budgets
source flow/tree_constraints.tcl
estimate_parasitics -placement
report_corner_timing cts_tree "func, test pins free" "parasitics from placement, before repair"

# ---------------------------------------------------------------- repair
# Setup keeps a margin for the 1.0 GHz revision, which may change only a
# few cells. Hold is repaired at the fast corner, on the shift paths too.
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- checks
check_top_macros
check_reserved_tracks
check_top_scan_chains
check_taps 1
check_supply_pins
check_supply_nets
check_constraints

write_db $::env(FLOW_OUT)/5_cts.odb
write_def $::env(FLOW_OUT)/5_cts.def

report_corner_timing cts "func, test pins free" "parasitics from placement"
report_clock_trees $::env(FLOW_REPORTS)/cts_clocks.txt
report_pass_clocks $::env(FLOW_REPORTS)/cts_pass_clocks.txt
report_stage_timing cts
flow_stage_checks {placement power_grid clocked timed setup hold limits}
