# ===========================================================================
# pass_pins.tcl: stream pins facing across the slice, control pins south
# ===========================================================================
# Each in_ pin on the west edge stands at the height of the out_ pin of the
# same name on the east edge, so that one copy's outputs meet the next
# copy's inputs straight across the top's routing gap.

set die_ux [expr {double([[$block getDieArea] xMax]) / $dbu}]

proc track_grid {layer_name axis} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set list [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [list [expr {double([lindex $list 0]) / $::dbu}] \
                 [expr {double([lindex $list 1] - [lindex $list 0]) / $::dbu}]]
}
lassign [track_grid $::env(PIN_LAYER_HOR) y] hor_origin hor_pitch
lassign [track_grid $::env(PIN_LAYER_VER) x] ver_origin ver_pitch

proc snap_to {value origin pitch} {
    expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

# ---------------------------------------------------------------- stream order
# Markers first, then the data and configuration bits from bit 0 up
set fields {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^in_(.*)$} $name -> field]} continue
    if {[$block findBTerm "out_$field"] eq "NULL"} {
        flow_fail "pins: in_$field has no out_$field"
    }
    set rank [lsearch {valid sos eol last_line virtual} $field]
    if {$rank >= 0} {
        lappend fields [list 0 $rank $field]
    } elseif {[regexp {^(data|cfg)\[([0-9]+)\]$} $field -> bus bit]} {
        lappend fields [list [expr {$bus eq "data" ? 1 : 2}] $bit $field]
    } else {
        flow_fail "pins: no place for in_$field"
    }
}
set fields [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $fields]] {lindex $entry 2}]

# ---------------------------------------------------------------- west and east
set band_ly 0.0
set band_uy $height
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $height * $dbu / 2} {
        set band_ly [expr {max($band_ly, double([$box yMax]) / $dbu)}]
    } else {
        set band_uy [expr {min($band_uy, double([$box yMin]) / $dbu)}]
    }
}
set pitch [expr {round($::env(STREAM_PIN_PITCH) / $hor_pitch) * $hor_pitch}]
set span [expr {([llength $fields] - 1) * $pitch}]
if {$span > $band_uy - $band_ly - 2 * $::env(MACRO_HALO)} {
    flow_fail "pins: the stream needs $span um, more than the band"
}
set first_y [snap_to [expr {($band_ly + $band_uy - $span) / 2}] $hor_origin $hor_pitch]
set y $first_y
foreach field $fields {
    place_pin -pin_name "in_$field" -layer $::env(PIN_LAYER_HOR) -location [list 0.0 $y] \
        -pin_size [list 0.084 0.024] -force_to_die_boundary
    place_pin -pin_name "out_$field" -layer $::env(PIN_LAYER_HOR) -location [list $die_ux $y] \
        -pin_size [list 0.084 0.024] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}
puts [format "Pins: %d stream pins on each side from y %.3f to %.3f um, %.3f um apart" \
    [llength $fields] $first_y [expr {$y - $pitch}] $pitch]

# ---------------------------------------------------------------- south
# Each chain's scan_in and scan_out stand side by side, chain 0 at the
# west, with clk, reset and scan_en in the middle of the edge.
set chains $::env(SCAN_CHAINS)
set south {}
for {set index 0} {$index < $chains} {incr index} {
    if {$index == $chains / 2} {
        lappend south clk reset scan_en
    }
    lappend south "scan_in\[$index\]" "scan_out\[$index\]"
}
if {[llength $south] + 2 * [llength $fields] != [llength [$block getBTerms]]} {
    flow_fail "pins: [expr {[llength $south] + 2 * [llength $fields]}] of [llength [$block getBTerms]] ports have a place"
}
set step [expr {($die_ux - 4.0) / ([llength $south] - 1)}]
set x 2.0
foreach name $south {
    place_pin -pin_name $name -layer $::env(PIN_LAYER_VER) -location [list [snap_to $x $ver_origin $ver_pitch] 0.0] \
        -pin_size [list 0.024 0.084] -force_to_die_boundary
    set x [expr {$x + $step}]
}
puts [format "Pins: %d on the south edge, %.3f um apart" [llength $south] $step]
