# ===========================================================================
# top_pins.tcl: the derivative's ports on the edges of their units
# ===========================================================================
# AXI4-Lite on the north edge over the west end, where the register file
# stands. Pixel input west and pixel output east, in the middle of the
# rows that the stream crosses. Scan inputs and outputs south-west, where
# the chains start into pass 0 and end on the west end's flops, with the
# clock, resets and test pins between them and the first pass.

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

set west_ports    [ports_matching {s_axis_*}]
set east_ports    [ports_matching {m_axis_*}]
set north_ports   [ports_matching {s_axil_* axil_clk axil_rst_n}]
set scan_inputs   [ports_matching {scan_in*}]
set scan_outputs  [ports_matching {scan_out*}]
set control_ports [ports_matching {clk rst_n scan_en test_mode}]

set placed [llength [concat $west_ports $east_ports $north_ports $scan_inputs $scan_outputs $control_ports]]
set total [llength [$block getBTerms]]
if {$placed != $total} {
    flow_fail "pins: $placed of $total ports have an edge"
}

# ---------------------------------------------------------------- edges
set west_end [expr {$first_x - $halo}]
set_io_pin_constraint -pin_names $north_ports -region [format "top:%.3f-%.3f" [expr {$core_lx + 1.0}] $west_end]
set_io_pin_constraint -pin_names [concat $scan_inputs $scan_outputs] -region [format "bottom:%.3f-%.3f" \
    [expr {$core_lx + 1.0}] [expr {$west_end - 12.0}]]
set_io_pin_constraint -pin_names $control_ports -region [format "bottom:%.3f-%.3f" [expr {$west_end - 10.0}] $west_end]
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*

place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER) \
    -corner_avoidance 2 -min_distance $::env(PIN_MIN_TRACKS) -min_distance_in_tracks

# ---------------------------------------------------------------- pixel ports
# Each stream port stands in a column of its own, centred on the passes'
# stream pins, in the order of its bus.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $::env(PIN_LAYER_HOR)]]
set tracks [$grid getGridY]
set hor_origin [expr {double([lindex $tracks 0]) / $dbu}]
set hor_pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
set short_pitch [expr {round($::env(PIN_PITCH_SHORT) / $hor_pitch) * $hor_pitch}]
set stream_centre [expr {$pass_y + $pass_height / 2}]

proc bus_order {names} {
    lsort -command {apply {{a b} {
        regexp {^(.*?)(?:\[([0-9]+)\])?$} $a -> a_name a_bit
        regexp {^(.*?)(?:\[([0-9]+)\])?$} $b -> b_name b_bit
        if {$a_name ne $b_name} { return [string compare $a_name $b_name] }
        expr {($a_bit eq "" ? 0 : $a_bit) - ($b_bit eq "" ? 0 : $b_bit)}
    }}} $names
}

foreach {ports x} [list $west_ports 0.0 $east_ports $die_width] {
    set ports [bus_order $ports]
    set span [expr {([llength $ports] - 1) * $short_pitch}]
    set y [expr {$hor_origin + round(($stream_centre - $span / 2 - $hor_origin) / $hor_pitch) * $hor_pitch}]
    foreach name $ports {
        place_pin -pin_name $name -layer $::env(PIN_LAYER_HOR) -location [list $x $y] \
            -pin_size [list 0.084 0.024] -force_to_die_boundary
        set y [expr {$y + $short_pitch}]
    }
}
puts [format "Pins: %d pixel ports each side, %.3f um apart, centred at y %.3f um" \
    [llength $west_ports] $short_pitch $stream_centre]
