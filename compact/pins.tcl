# ===========================================================================
# pins.tcl: the derivative's ports in the released order on each edge
# ===========================================================================
# compact/pin_order.txt holds each edge's ports in the order of the routed
# base. On the north and south edges a port keeps its share of the edge's
# length, snapped to the M5 tracks and at least PIN_MIN_TRACKS apart. On
# the west and east edges the macro rows leave only the logic band open,
# so the pixel ports stand at PIN_PITCH_SHORT um in the middle of the band.

set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

proc track_grid {layer_name axis} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set list [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [list [expr {double([lindex $list 0]) / $::dbu}] \
                 [expr {double([lindex $list 1] - [lindex $list 0]) / $::dbu}]]
}
lassign [track_grid $::env(PIN_LAYER_HOR) y] hor_origin hor_pitch
lassign [track_grid $::env(PIN_LAYER_VER) x] ver_origin ver_pitch

# ---------------------------------------------------------------- released order
set order {}
set known {}
foreach bterm [$block getBTerms] {
    dict set known [$bterm getName] 1
}
set file [open $::env(PIN_ORDER)]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line edge place name layer along
    if {![dict exists $known $name]} {
        flow_fail "pins: $name of $::env(PIN_ORDER) is not a port"
    }
    dict lappend order $edge [list $name $along]
    dict unset known $name
}
close $file
if {[dict size $known]} {
    flow_fail "pins: [dict keys $known] have no place in $::env(PIN_ORDER)"
}

# ---------------------------------------------------------------- logic band
# The band runs from the top of the south macro row to the foot of the
# north one.
set band_ly $core_ly
set band_uy $core_uy
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y_min [expr {double([$box yMin]) / $dbu}]
    set y_max [expr {double([$box yMax]) / $dbu}]
    if {$y_min < ($core_ly + $core_uy) / 2} {
        set band_ly [expr {max($band_ly, $y_max)}]
    } else {
        set band_uy [expr {min($band_uy, $y_min)}]
    }
}
puts [format "Pins: logic band from y %.3f to %.3f um" $band_ly $band_uy]

proc snap_to {value origin pitch} {
    expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

# ---------------------------------------------------------------- west and east
set short_pitch [expr {round($::env(PIN_PITCH_SHORT) / $hor_pitch) * $hor_pitch}]
foreach {edge x} [list west 0.0 east $die_ux] {
    set pins [dict get $order $edge]
    set span [expr {([llength $pins] - 1) * $short_pitch}]
    if {$span > $band_uy - $band_ly - 2 * $::env(MACRO_HALO)} {
        flow_fail "pins: the $edge ports need $span um, more than the band"
    }
    set y [snap_to [expr {($band_ly + $band_uy - $span) / 2}] $hor_origin $hor_pitch]
    foreach pin $pins {
        place_pin -pin_name [lindex $pin 0] -layer $::env(PIN_LAYER_HOR) -location [list $x $y] \
            -pin_size [list 0.084 0.024] -force_to_die_boundary
        set y [expr {$y + $short_pitch}]
    }
    puts [format "Pins: %2d on the %s edge from y %.3f to %.3f um, %.3f um apart" \
        [llength $pins] $edge [expr {$y - $short_pitch - $span}] [expr {$y - $short_pitch}] $short_pitch]
}

# ---------------------------------------------------------------- north and south
set least [expr {$::env(PIN_MIN_TRACKS) * $ver_pitch}]
set first_x [snap_to [expr {$::env(PIN_CORNER_AVOID)}] $ver_origin $ver_pitch]
set last_x [snap_to [expr {$die_ux - $::env(PIN_CORNER_AVOID)}] $ver_origin $ver_pitch]
foreach {edge y} [list north $die_uy south 0.0] {
    set pins [dict get $order $edge]
    # Forward pass for the spacing, then a backward pass off the far corner
    set places {}
    set previous -1e9
    foreach pin $pins {
        set x [snap_to [expr {[lindex $pin 1] * $die_ux}] $ver_origin $ver_pitch]
        set x [expr {max($x, $first_x, $previous + $least)}]
        lappend places $x
        set previous $x
    }
    set next 1e9
    for {set index [expr {[llength $places] - 1}]} {$index >= 0} {incr index -1} {
        set x [expr {min([lindex $places $index], $last_x, $next - $least)}]
        if {$x < $first_x - 1e-6} {
            flow_fail "pins: the $edge edge has no room for its ports"
        }
        lset places $index $x
        set next $x
    }
    foreach pin $pins x $places {
        place_pin -pin_name [lindex $pin 0] -layer $::env(PIN_LAYER_VER) -location [list $x $y] \
            -pin_size [list 0.024 0.084] -force_to_die_boundary
    }
    puts [format "Pins: %3d on the %s edge from x %.3f to %.3f um" [llength $pins] $edge \
        [lindex $places 0] [lindex $places end]]
}
