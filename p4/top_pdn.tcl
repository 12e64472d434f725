# ===========================================================================
# top_pdn.tcl: the derivative top's rails, M9 straps and raw macro grid
# ===========================================================================
# The rails and the macros' M4 supply pins reach the M9 straps by stacked
# vias of one cut column, which stand at the west edge of the strap. That
# edge is put on a free M7 track, so the stacks keep off the reserved ones.
# M8 straps run over the raw macros only: over the cell rows an M8 strap
# would leave every rail beneath it without a stack. The M9 straps run
# over the passes too, where they lie on the passes' own straps.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- strap places
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_origin [expr {double([lindex $m7_tracks 0]) / $dbu}]
set m7_pitch [expr {double([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / $dbu}]
set every $::env(M7_RESERVE_EVERY)
set period [expr {$every * $m7_pitch}]
set free_track [expr {($::env(M7_RESERVE_FIRST) + 1) % $every}]

set m9_width $::env(PDN_M9_WIDTH)
set m9_pitch [expr {round($::env(PDN_M9_PITCH) / $period) * $period}]
set m9_apart [expr {floor($m9_pitch / 2 / $period) * $period}]
set first_edge [expr {$m7_origin + $free_track * $m7_pitch}]
set first_edge [expr {$first_edge + ceil(($core_lx + $::env(PDN_M9_INSET) - $first_edge) / $period) * $period}]
puts [format "M9 straps: %.3f um wide, pitch %.3f um, VDD to VSS %.3f um, first west edge %.3f um" \
    $m9_width $m9_pitch $m9_apart $first_edge]

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
    -spacing [expr {$m9_apart - $m9_width}] -offset [expr {$first_edge - $core_lx}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# ---------------------------------------------------------------- macro grid
# Cut pitch of 114 nm between M8 and M9: denser via arrays break the rules.
set m8_pitch $::env(PDN_M8_PITCH)
set m8_width $::env(PDN_M8_WIDTH)
define_pdn_grid -name macros -macro -cells {fakeram_256x128} \
    -voltage_domains CORE -halo [list $::env(MACRO_HALO)]
add_pdn_stripe -grid macros -layer M8 -width $m8_width -pitch $m8_pitch \
    -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset 1.0 -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 1
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $::env(FLOW_REPORTS)/pdn_failed_vias.txt

# ---------------------------------------------------------------- passes
# The core straps stop at the passes. Each pass's own M9 straps are its
# supply pins, so the top's straps and supply pins are drawn over them at
# their full length, from the channel's strap ends to the core's top, and
# every pass is fed along its straps as in its own run.
set m9 [[ord::get_db_tech] findLayer M9]
set strap_boxes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rmsc_p4_pass"} continue
    set box [$inst getBBox]
    lassign [$inst getLocation] origin_x origin_y
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set swire [lindex [$net getSWires] 0]
        set bterm [$block findBTerm $net_name]
        foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $m9} continue
                set x_min [expr {$origin_x + [$shape xMin]}]
                set x_max [expr {$origin_x + [$shape xMax]}]
                odb::dbSBox_create $swire $m9 $x_min [$box yMin] $x_max [$box yMax] STRIPE
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $m9 $x_min [$box yMin] $x_max [$box yMax]
                $pin setPlacementStatus FIRM
                incr strap_boxes
            }
        }
    }
}
puts "M9 straps: $strap_boxes drawn over the passes as supply pins"
