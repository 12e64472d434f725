# ===========================================================================
# floorplan.tcl: the compact derivative's die, macros, pins, grid and taps
# ===========================================================================
# The base's floorplan stage with the derivative's outline: the core is
# sized from the synthesized cell area and the macro area at
# CORE_UTILIZATION, and the die may be no larger than DIE_AREA_MAX. The
# macros and the grid are placed by the base's scripts, which take the
# outline from the core; the pins keep the released order on each edge.
# Macros and tap cells are fixed, so that no later stage moves them.

source flow/load.tcl

read_verilog $::env(FLOW_OUT)/1_synth.v
link_design rmsc
source flow/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- core size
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

set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Macro pins sit on the 48 nm M4 grid, and 2.16 um is the least step that
# is both a whole number of rows and of M4 tracks.
set height_step 2.16
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_height [expr {ceil($core_height / $height_step - 1e-9) * $height_step}]
set core_width [expr {ceil($aspect * $core_height / $site_width - 1e-9) * $site_width}]

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set die_area [expr {$die_width * $die_height}]

puts "Core derivation"
puts [format "  standard cells        %10.1f um2" $cell_area]
puts [format "  macros                %10.1f um2" $macro_area]
puts [format "  utilization           %10.1f %%" $::env(CORE_UTILIZATION)]
puts [format "  core area needed      %10.1f um2" $core_area]
puts [format "  width:height          %10.2f" $aspect]
puts [format "  core                  %10.3f x %.3f um" $core_width $core_height]
puts [format "  utilization reached   %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "  die                   %10.3f x %.3f um, %.1f um2, %.4f:1" \
    $die_width $die_height $die_area [expr {$die_width / $die_height}]]
if {$die_area > $::env(DIE_AREA_MAX)} {
    flow_fail [format "die of %.1f um2 is over the %s um2 of the outline" $die_area $::env(DIE_AREA_MAX)]
}

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $::env(MAKE_TRACKS)

set_routing_layers -signal $::env(SIGNAL_LAYERS)

# ---------------------------------------------------------------- parts
source flow/macro_place.tcl
source compact/pins.tcl
source flow/taps.tcl
source flow/pdn.tcl
source flow/m7_reserve.tcl

# Tap cells are fixed like the macros (review row G6 of the grade).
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
