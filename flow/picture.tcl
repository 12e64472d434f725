# ===========================================================================
# picture.tcl: pictures of the placed layout for the reports
# ===========================================================================
# Display controls act only in a running view, so the pictures are taken
# inside gui::show, which needs QT_QPA_PLATFORM=offscreen on a server.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FLOW_OUT)/4_place.def

gui::show {
    set reports $::env(FLOW_REPORTS)
    set width 720

    # Supply wires and the fabric's M7 obstructions would hide the cells.
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Layers/M7" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Instances/*" visible true
    save_image -width $width $reports/placed_die.png

    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width $width $reports/placed_density.png
} false
