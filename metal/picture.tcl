# ===========================================================================
# picture.tcl: the metal change around cluster pass0n
# ===========================================================================
# The whole die hides a change of a few tens of microns, so the picture
# frames the cells of the new nets and shows the changed nets alone, on M1
# to M3, over the cells.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FLOW_OUT)/6_final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- frame
set file [open $::env(METAL_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
set xs {}
set ys {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in the layout"
    }
    if {![string match eco_rev2_* $name]} continue
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs [expr {double($x) / $dbu}]
        lappend ys [expr {double($y) / $dbu}]
    }
}
set margin 2.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "Frame: $area um"

gui::show {
    foreach layer {V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $names {
        select -type Net -name $name -highlight 0
    }
    select -type Inst -name spare_pass0n_* -highlight 1
    save_image -area $area -width $::env(PICTURE_WIDTH) $::env(FLOW_REPORTS)/metal_zoom.png
} false
