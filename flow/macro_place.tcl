# ===========================================================================
# macro_place.tcl: line-buffer macros in facing pairs along the core edges
# ===========================================================================
# Each pair is one MY macro and one R0 macro whose pin edges face a shared
# vertical channel. North row first, south row second, west to east.

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# ---------------------------------------------------------------- find macros
set raw {}
set pass {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq "fakeram_256x128" && [regexp {^u_window\.u_raw([0-9])\.u_macro$} $name -> index]} {
        dict set raw $index $inst
    } elseif {$master eq "fakeram7_256x256" && [regexp {^g_pass\[([0-9]+)\]\.u_pass\.u_line([01])_(even|odd)\.u_macro$} $name -> index line half]} {
        dict set pass $index $line $half $inst
    } elseif {[[$inst getMaster] isBlock]} {
        flow_fail "macro [$inst getName] of $master has no place in the floorplan"
    }
}
if {[dict size $raw] != 4} {
    flow_fail "found [dict size $raw] raw line macros, expected 4"
}
set pass_count [dict size $pass]
puts "Macros: 4 raw line buffers, $pass_count passes of 4 pass line buffers"

proc macro_width {inst} {
    expr {double([[$inst getMaster] getWidth]) / [[$inst getBlock] getDbUnitsPerMicron]}
}
proc macro_height {inst} {
    expr {double([[$inst getMaster] getHeight]) / [[$inst getBlock] getDbUnitsPerMicron]}
}

# ---------------------------------------------------------------- stretches
set raw_width [expr {2 * [macro_width [dict get $raw 0]] + $::env(CHANNEL_RAW)}]
set pass_width [expr {2 * [macro_width [dict get $pass 0 0 even]] + $::env(CHANNEL_PASS)}]
set gap [expr {2 * $::env(MACRO_HALO)}]
set used [expr {$raw_width + $pass_count * ($pass_width + $gap)}]
set spare [expr {$core_ux - $core_lx - $used}]
set row_height_macro [macro_height [dict get $raw 0]]
if {$spare < 0 || $core_uy - $core_ly < 2 * $row_height_macro + 20} {
    flow_fail "core [expr {$core_ux - $core_lx}] x [expr {$core_uy - $core_ly}] um is too small for the macro rows"
}
set input_width [expr {$spare * $::env(INPUT_AREA_SHARE)}]

# Snap to the site grid so that rows are cut at whole sites.
proc snap {value} {
    expr {round($value / $::site_width) * $::site_width}
}

set south_y $core_ly
set north_y [expr {$core_uy - $row_height_macro}]

# ---------------------------------------------------------------- placement
proc place_pair {left right x y channel} {
    set left_x [snap $x]
    set right_x [snap [expr {$x + [macro_width $left] + $channel}]]
    place_macro -macro_name [$left getName] -location [list $left_x $y] -orientation MY
    place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0
    $left setPlacementStatus FIRM
    $right setPlacementStatus FIRM
    return [expr {$right_x + [macro_width $right]}]
}

set x [expr {$core_lx + $input_width}]
set stretches {}
set raw_end [place_pair [dict get $raw 0] [dict get $raw 1] $x $north_y $::env(CHANNEL_RAW)]
place_pair [dict get $raw 2] [dict get $raw 3] $x $south_y $::env(CHANNEL_RAW)
lappend stretches [list raw $x $raw_end]
set x [expr {$raw_end + $gap}]

for {set index 0} {$index < $pass_count} {incr index} {
    set end [place_pair [dict get $pass $index 0 even] [dict get $pass $index 0 odd] $x $north_y $::env(CHANNEL_PASS)]
    place_pair [dict get $pass $index 1 even] [dict get $pass $index 1 odd] $x $south_y $::env(CHANNEL_PASS)
    lappend stretches [list pass$index $x $end]
    set x [expr {$end + $gap}]
}

foreach stretch $stretches {
    puts [format "  %-6s x %8.3f to %8.3f um" {*}$stretch]
}

# ---------------------------------------------------------------- keep-outs
# A hard blockage round every macro. Pairs in a row stand two halos apart,
# so no sliver of row is left between them.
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
