# ===========================================================================
# routed_picture.tcl: picture of the routed layout for the reports
# ===========================================================================
# Display controls act only in a running view, so the picture is taken
# inside gui::show, which needs QT_QPA_PLATFORM=offscreen on a server.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FLOW_OUT)/6_final.def

gui::show {
    # Supply straps and fillers would hide the signal wires.
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width $::env(PICTURE_WIDTH) $::env(FLOW_REPORTS)/routed_die.png
} false
