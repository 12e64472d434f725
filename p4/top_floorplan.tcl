# ===========================================================================
# top_floorplan.tcl: the derivative's die, passes, raw macros, pins, grid
# ===========================================================================
# One row west to east: the raw line pairs and the front units, the four
# passes, the output stage. The passes stand on the south channel, each at
# a whole number of M9 strap pitches from the top's first strap, so that
# the top's straps lie on the passes' own. Macros, passes and tap cells are
# fixed, so that no later stage moves them.

source flow/load.tcl
source p4/stage_timing.tcl
source p4/top_checks.tcl

read_verilog $::env(FLOW_OUT)/1_synth.v
link_design rmsc
source flow/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- cells of all levels
proc read_figure {path name} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line "^$name +(\[0-9.\]+)\$" $text -> value]} {
        flow_fail "no $name in $path"
    }
    return $value
}
proc lef_size {path name} {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "MACRO $name\n" $text]
    if {$start < 0 || ![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} [string range $text $start end] -> width height]} {
        flow_fail "no size of $name in $path"
    }
    return [expr {$width * $height}]
}

set top_cells 0.0
set raw_area 0.0
set passes {}
set raw {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq "rmsc_p4_pass"} {
        if {![regexp {^g_pass\[([0-9]+)\]\.u_pass$} $name -> index]} {
            flow_fail "pass $name has no place in the row"
        }
        dict set passes $index $inst
    } elseif {[$master getName] eq "fakeram_256x128"} {
        if {![regexp {^u_window\.u_raw([0-9])\.u_macro$} $name -> index]} {
            flow_fail "raw line macro $name has no place"
        }
        dict set raw $index $inst
        set raw_area [expr {$raw_area + $area}]
    } elseif {[$master isBlock]} {
        flow_fail "macro $name of [$master getName] has no place in the floorplan"
    } else {
        set top_cells [expr {$top_cells + $area}]
    }
}
if {[dict size $passes] != 4 || [dict size $raw] != 4} {
    flow_fail "found [dict size $passes] passes and [dict size $raw] raw line macros, expected 4 and 4"
}
set pass_cells [read_figure $::env(PASS_SYNTH_COUNTS) cell_area_um2]
set pass_macro [lef_size $::env(PLATFORM_DIR)/lef/fakeram7_256x256.lef fakeram7_256x256]
set cell_area [expr {$top_cells + 4 * $pass_cells}]
set macro_area [expr {$raw_area + 16 * $pass_macro}]

# ---------------------------------------------------------------- core and die
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set height_step 2.16
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $height_step - 1e-9) * $height_step}]
set core_width [expr {ceil($aspect * $core_height / $site_width - 1e-9) * $site_width}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set die_area [expr {$die_width * $die_height}]

puts "Core derivation"
puts [format "  top cells             %10.1f um2" $top_cells]
puts [format "  pass cells            %10.1f um2, four times" $pass_cells]
puts [format "  macros                %10.1f um2, 4 raw and 16 pass" $macro_area]
puts [format "  utilization           %10.1f %%" $::env(CORE_UTILIZATION)]
puts [format "  core area needed      %10.1f um2" $core_area]
puts [format "  core                  %10.3f x %.3f um" $core_width $core_height]
puts [format "  die                   %10.3f x %.3f um, %.1f um2, %.4f:1" \
    $die_width $die_height $die_area [expr {$die_width / $die_height}]]
if {$die_area > $::env(DIE_AREA_MAX)} {
    flow_fail [format "die of %.1f um2 is over the %s um2 of the goal" $die_area $::env(DIE_AREA_MAX)]
}

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $::env(MAKE_TRACKS)

set_routing_layers -signal $::env(SIGNAL_LAYERS)

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

# ---------------------------------------------------------------- strap phase
# The grid centres the top's first M9 strap on this place, and the passes'
# first strap centre is read from the abstract's VDD pin.
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_origin [expr {double([lindex $m7_tracks 0]) / $dbu}]
set m7_pitch [expr {double([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / $dbu}]
set period [expr {$::env(M7_RESERVE_EVERY) * $m7_pitch}]
set free_track [expr {($::env(M7_RESERVE_FIRST) + 1) % $::env(M7_RESERVE_EVERY)}]
set m9_pitch [expr {round($::env(PDN_M9_PITCH) / $period) * $period}]
set top_centre [expr {$m7_origin + $free_track * $m7_pitch}]
set top_centre [expr {$top_centre + ceil(($core_lx + $::env(PDN_M9_INSET) - $top_centre) / $period) * $period}]

set pass_master [[dict get $passes 0] getMaster]
set pass_centre 1e9
foreach mterm [$pass_master getMTerms] {
    if {[$mterm getName] ne "VDD"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M9"} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set pass_centre [expr {min($pass_centre, $centre)}]
        }
    }
}
if {$pass_centre > 1e8} {
    flow_fail "the pass abstract has no VDD strap on M9"
}
set slice $::env(SLICE_PITCH)
if {abs($slice / $m9_pitch - round($slice / $m9_pitch)) > 1e-6} {
    flow_fail "the slice of $slice um is no whole number of $m9_pitch um strap pitches"
}

# ---------------------------------------------------------------- passes
proc macro_width {inst} {
    expr {double([[$inst getMaster] getWidth]) / [[$inst getBlock] getDbUnitsPerMicron]}
}
proc macro_height {inst} {
    expr {double([[$inst getMaster] getHeight]) / [[$inst getBlock] getDbUnitsPerMicron]}
}

set pass_width [macro_width [dict get $passes 0]]
set pass_height [macro_height [dict get $passes 0]]
set channel [expr {$core_height - $pass_height}]
if {$channel < $::env(CHANNEL_MIN)} {
    flow_fail [format "the south channel of %.2f um is under %s um" $channel $::env(CHANNEL_MIN)]
}
set pass_y [expr {$core_ly + $channel}]

# The raw pairs and their keep-outs fix the west end of the row.
set halo $::env(MACRO_HALO)
set raw_width [expr {2 * [macro_width [dict get $raw 0]] + $::env(CHANNEL_RAW)}]
set first_x [expr {$top_centre - $pass_centre}]
set first_x [expr {$first_x + ceil(($core_lx + $raw_width + 2 * $halo - $first_x) / $m9_pitch - 1e-9) * $m9_pitch}]
set east_width [expr {$core_ux - ($first_x + 3 * $slice + $pass_width)}]
puts [format "  south channel         %10.3f um" $channel]
puts [format "  passes                x %.3f um on, every %.3f um, y %.3f um" $first_x $slice $pass_y]
puts [format "  west end              %10.3f um, east end %.3f um" [expr {$first_x - $core_lx}] $east_width]
if {$east_width < $::env(CHANNEL_MIN)} {
    flow_fail [format "the east end of %.2f um leaves the output stage no room" $east_width]
}

dict for {index inst} $passes {
    set x [expr {$first_x + $index * $slice}]
    place_macro -macro_name [$inst getName] -location [list $x $pass_y] -orientation R0
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- raw line macros
# Facing pairs as in the base: line 0 and 1 north, 2 and 3 south, the
# south pair on the channel like the passes. Each pair spans the west end
# from the core's edge to pass 0's keep-out, so no narrow row without a
# strap is left, and its channel takes the width beyond CHANNEL_RAW.
proc snap_down {value} {
    expr {floor($value / $::site_width + 1e-9) * $::site_width}
}
set raw_channel 0.0
foreach {west east y} [list 0 1 [expr {$core_uy - [macro_height [dict get $raw 0]]}] 2 3 $pass_y] {
    set left [dict get $raw $west]
    set right [dict get $raw $east]
    set right_x [snap_down [expr {$first_x - 2 * $halo - [macro_width $right]}]]
    set raw_channel [expr {$right_x - $core_lx - [macro_width $left]}]
    place_macro -macro_name [$left getName] -location [list $core_lx $y] -orientation MY
    place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0
    $left setPlacementStatus FIRM
    $right setPlacementStatus FIRM
}
puts [format "  raw line channel      %10.3f um" $raw_channel]
if {$raw_channel < $::env(CHANNEL_RAW)} {
    flow_fail [format "the raw line channel of %.2f um is under %s um" $raw_channel $::env(CHANNEL_RAW)]
}

# A hard blockage round every macro and pass
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_lx, double([$box xMin]) / $dbu - $halo)}] \
        [expr {max($core_ly, double([$box yMin]) / $dbu - $halo)}] \
        [expr {min($core_ux, double([$box xMax]) / $dbu + $halo)}] \
        [expr {min($core_uy, double([$box yMax]) / $dbu + $halo)}]]
}

# ---------------------------------------------------------------- status events
# The output stage's done event crosses the die to the status unit, and
# the passes leave it only the south channel. The status unit is fenced
# into the channel's west end, so the event's estimated wire runs where
# its route will.
set status_box [list $core_lx $core_ly [expr {$first_x - $halo}] $pass_y]
set region [odb::dbRegion_create $block status_events]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $status_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region status_events]
set fenced 0
foreach inst [$block getInsts] {
    if {[string match u_status.* [string map {\\ {}} [$inst getName]]]} {
        $group addInst $inst
        incr fenced
    }
}
puts [format "Status unit: %d cells fenced into x %.3f to %.3f um, y %.3f to %.3f um" $fenced {*}[lmap index {0 2 1 3} {lindex $status_box $index}]]

# ---------------------------------------------------------------- parts
source p4/top_pins.tcl
source flow/taps.tcl
source p4/top_pdn.tcl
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
check_top_macros
check_reserved_tracks
check_supply_pins
check_supply_nets -floorplanning

write_db $::env(FLOW_OUT)/2_floorplan.odb
write_def $::env(FLOW_OUT)/2_floorplan.def

report_stage_timing 2_floorplan
flow_stage_checks power_grid
