# ===========================================================================
# p4_synth.tcl: gatesyn synthesis of a level of the four-pass derivative
# ===========================================================================
# SYNTH_TOP names the level's module. At the top, SYNTH_BLOCKS names the
# hardened block, which stays an instance with its timing view's arcs.

set out_dir    $env(FLOW_OUT)
set report_dir $env(FLOW_REPORTS)
file mkdir $out_dir $report_dir

# ---------------------------------------------------------------- libraries
set_thread_count $env(FLOW_THREADS)

# LVT first, so it gives the units and the flops. SLVT adds faster gates.
foreach lib $env(SYNTH_LIBS) { read_liberty $lib }
foreach lib $env(MACRO_LIBS) { read_liberty $lib }

set_dont_use $env(SYNTH_DONT_USE)

# ---------------------------------------------------------------- design
set boxes {}
if {[info exists env(SYNTH_BLOCKS)]} {
    foreach name $env(SYNTH_BLOCKS) { lappend boxes -blackbox $name }
}
read_rtl -top $env(SYNTH_TOP) {*}$boxes {*}$env(RTL_FILES)

# Unit counts need the module paths in the flat names.
set_keep_hierarchy -all -across

# Registers stay as written, in the polarity of the source, so that the
# scan swap and the equivalence check see every register of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SDC_FUNC)

# ---------------------------------------------------------------- build
synthesize -effort high -stages $out_dir/synth_stages

report_results > $report_dir/synth_results.txt
report_estimate > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_checks.txt
report_cell_usage -flat > $report_dir/synth_cells.txt

write_netlist -flat -paths $out_dir/1_synth.v
write_register_record -flat $out_dir/1_synth.registers.tsv

# ---------------------------------------------------------------- unit counts
# A cell counts to the first unit in SYNTH_UNITS that its name starts with.
set units $env(SYNTH_UNITS)
foreach unit [concat $units others] {
    dict set count $unit 0
    dict set area $unit 0.0
}
set total 0
set total_area 0.0
set slvt 0
set macro_area 0.0
set block_count 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$master in $boxes} {
        incr block_count
        continue
    }
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    set unit others
    set name [get_full_name $cell]
    foreach candidate $units {
        if {[string first $candidate $name] == 0} {
            set unit $candidate
            break
        }
    }
    dict incr count $unit
    dict set area $unit [expr {[dict get $area $unit] + $cell_area}]
    incr total
    set total_area [expr {$total_area + $cell_area}]
    if {[string match *_SL $master]} { incr slvt }
}

set report [open $report_dir/synth_counts.txt w]
puts $report [format "%-24s %8s %12s" unit cells area_um2]
foreach unit [concat $units others] {
    puts $report [format "%-24s %8d %12.1f" $unit [dict get $count $unit] [dict get $area $unit]]
}
puts $report [format "%-24s %8d %12.1f" total $total $total_area]
puts $report ""
puts $report [format "%-24s %12.1f" macro_area_um2 $macro_area]
puts $report [format "%-24s %12d" hardened_blocks $block_count]
puts $report [format "%-24s %12.1f" cell_area_um2 $total_area]
puts $report [format "%-24s %12d" slvt_cells $slvt]
puts $report [format "%-24s %12.2f" slvt_share_pct [expr {100.0 * $slvt / $total}]]
close $report
