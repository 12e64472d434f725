# ===========================================================================
# picture.tcl: where the spare clusters stand
# ===========================================================================
# A spare is a fraction of a micron wide, so each cluster is also marked
# by a cross of rulers 8 um across.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FLOW_OUT)/6_final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- cluster centres
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_tie0$} [$inst getName] -> cluster]} {
        lassign [$inst getLocation] x y
        dict set clusters $cluster [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name spare_* -highlight 0
    dict for {cluster place} $clusters {
        lassign $place x y
        gui::add_ruler [expr {$x - 4}] $y [expr {$x + 4}] $y "" "" 0
        gui::add_ruler $x [expr {$y - 4}] $x [expr {$y + 4}] "" "" 0
    }
    save_image -width $::env(PICTURE_WIDTH) $::env(FLOW_REPORTS)/spare_die.png
} false
