# ===========================================================================
# pins.tcl: ports on the edges that face their neighbours
# ===========================================================================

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

set west_ports  [ports_matching {s_axis_*}]
set east_ports  [ports_matching {m_axis_*}]
set north_ports [ports_matching {s_axil_* axil_clk axil_rst_n}]
set south_ports [ports_matching {clk rst_n scan_en test_mode scan_in* scan_out*}]

set placed [llength [concat $west_ports $east_ports $north_ports $south_ports]]
set total [llength [[ord::get_db_block] getBTerms]]
if {$placed != $total} {
    flow_fail "pins: $placed of $total ports have an edge"
}

set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names $north_ports -region top:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*

place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER) \
    -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks
