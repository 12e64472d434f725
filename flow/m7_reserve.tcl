# ===========================================================================
# m7_reserve.tcl: routing obstructions on the fabric's M7 tracks
# ===========================================================================
# One M7 track in M7_RESERVE_EVERY belongs to the ISP fabric above the
# block. Each is blocked over the whole die height as one obstruction, and
# no supply metal may come within M7 spacing of one.

set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set wire_width [$m7 getWidth]
set spacing [$m7 getSpacing]
set every $::env(M7_RESERVE_EVERY)
set first $::env(M7_RESERVE_FIRST)

set reserved {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$index % $every == $first && $x - $wire_width / 2 >= [$die xMin] && $x + $wire_width / 2 <= [$die xMax]} {
        odb::dbObstruction_create $block $m7 \
            [expr {$x - $wire_width / 2}] [$die yMin] [expr {$x + $wire_width / 2}] [$die yMax]
        lappend reserved $x
    }
    incr index
}
puts "M7: [llength $reserved] of $index tracks reserved for the fabric"

# ---------------------------------------------------------------- supply clear
# A stack whose cut column the grid had to clip at a macro or row edge can
# land off the free tracks. Its M6-M7 and M7-M8 vias and its M7 area patch
# are taken out, which leaves its lower part on the rail and its upper part
# on the strap.
set reserved_pitch [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
set reserved_origin [lindex $reserved 0]
set keep_out [expr {$wire_width / 2 + $spacing}]
set removed 0
set kept 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set m7_boxes {}
            if {[$box isVia]} {
                foreach shape [$box getViaBoxes] {
                    if {[$shape getTechLayer] eq $m7} {
                        lappend m7_boxes [list [$shape xMin] [$shape xMax]]
                    }
                }
            } elseif {[$box getTechLayer] eq $m7} {
                lappend m7_boxes [list [$box xMin] [$box xMax]]
            }
            if {![llength $m7_boxes]} continue
            set clash 0
            foreach span $m7_boxes {
                lassign $span x_min x_max
                set nearest [expr {round(double(($x_min + $x_max) / 2 - $reserved_origin) / $reserved_pitch)}]
                foreach track [list [expr {$nearest - 1}] $nearest [expr {$nearest + 1}]] {
                    set centre [expr {$reserved_origin + $track * $reserved_pitch}]
                    if {$x_max > $centre - $keep_out && $x_min < $centre + $keep_out} {
                        set clash 1
                    }
                }
            }
            if {!$clash} {
                incr kept
            } elseif {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
                odb::dbSBox_destroy $box
                incr removed
            } else {
                flow_fail "supply wire on M7 over a reserved track at [$box xMin]"
            }
        }
    }
}
puts "M7: $kept supply shapes on free tracks, $removed of clipped stacks taken out"
