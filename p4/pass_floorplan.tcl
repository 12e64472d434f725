# ===========================================================================
# pass_floorplan.tcl: the pass block's outline, macros, pins and grid
# ===========================================================================
# The outline is fixed by the top's slice. Line 0 is a facing pair at the
# north edge and line 1 a facing pair at the south edge, with the logic
# band between. Macros and tap cells are fixed, so that no later stage
# moves them.

source flow/load.tcl
source p4/stage_timing.tcl

read_verilog $::env(FLOW_OUT)/1_synth.v
link_design rmsc_p4_pass
source flow/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- outline
# The rows run the full width, since the west and east edges face the
# top's routing gaps, which keep its cells away. North and south, the core
# keeps the base's margin, so no rail lies on the die's edge.
set width $::env(BLOCK_WIDTH)
set height $::env(BLOCK_HEIGHT)
set margin $::env(CORE_MARGIN)
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $margin $width [expr {$height - $margin}]] -site asap7sc7p5t
source $::env(MAKE_TRACKS)

set_routing_layers -signal $::env(SIGNAL_LAYERS)

set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_lx 0.0
set core_ly $margin
set core_ux $width
set core_uy [expr {$height - $margin}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "Outline"
puts [format "  block                 %10.3f x %.3f um" $width $height]
puts [format "  standard cells        %10.1f um2" $cell_area]
puts [format "  macros                %10.1f um2" $macro_area]
puts [format "  utilization           %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# ---------------------------------------------------------------- macros
set lines {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_line([01])_(even|odd)\.u_macro$} $name -> line half]} {
        dict set lines $line $half $inst
    } elseif {[[$inst getMaster] isBlock]} {
        flow_fail "macro $name has no place in the floorplan"
    }
}
if {[dict size $lines] != 2} {
    flow_fail "found [dict size $lines] lines of pass macros, expected 2"
}

proc macro_width {inst} {
    expr {double([[$inst getMaster] getWidth]) / [[$inst getBlock] getDbUnitsPerMicron]}
}
proc macro_height {inst} {
    expr {double([[$inst getMaster] getHeight]) / [[$inst getBlock] getDbUnitsPerMicron]}
}

# The even macro is mirrored at the west edge and the odd one stands at the
# east edge, so both pin edges face the channel between them.
foreach {line y} [list 0 [expr {$core_uy - [macro_height [dict get $lines 0 even]]}] 1 $core_ly] {
    set west [dict get $lines $line even]
    set east [dict get $lines $line odd]
    set east_x [expr {floor(($width - [macro_width $east]) / $site_width + 1e-9) * $site_width}]
    place_macro -macro_name [$west getName] -location [list 0.0 $y] -orientation MY
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
    puts [format "  line %d  y %8.3f um, channel from x %.3f to %.3f um" $line $y \
        [macro_width $west] $east_x]
}

# A hard blockage round every macro
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_lx, double([$box xMin]) / $dbu - $halo)}] \
        [expr {max($core_ly, double([$box yMin]) / $dbu - $halo)}] \
        [expr {min($core_ux, double([$box xMax]) / $dbu + $halo)}] \
        [expr {min($core_uy, double([$box yMax]) / $dbu + $halo)}]]
}

# ---------------------------------------------------------------- parts
source p4/pass_pins.tcl
source flow/taps.tcl
source p4/pass_pdn.tcl
source flow/m7_reserve.tcl

set fixed_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
        $inst setPlacementStatus FIRM
        incr fixed_taps
    }
}
puts "Taps: $fixed_taps tap and end cap cells fixed"

# Constraints are checked on the functional netlist, since the scan inputs
# stay open until the chains are stitched.
check_constraints
source flow/scan_swap.tcl

# ---------------------------------------------------------------- checks
check_macros
check_reserved_tracks
check_supply_pins
check_supply_nets -floorplanning

write_db $::env(FLOW_OUT)/2_floorplan.odb
write_def $::env(FLOW_OUT)/2_floorplan.def

report_stage_timing 2_floorplan
flow_stage_checks power_grid
