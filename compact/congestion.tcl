# ===========================================================================
# congestion.tcl: global route of the clocked database and its congestion map
# ===========================================================================
# Routes the database after the clock trees globally, with the layers and
# adjustments of the route stage, and saves the congestion map of all
# layers and of M5 and M6, the layers of the pass channels. The stage's
# own database is not written: the route stage routes again.

# The picture tool reads the DEF, since its database schema is older.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FLOW_OUT)/5_cts.def

set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layers share} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $::env(FLOW_REPORTS)/congestion_gcells.rpt -verbose \
    -allow_congestion

gui::show {
    set reports $::env(FLOW_REPORTS)
    set width 720
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    foreach layer {All M5 M6} {
        gui::set_heatmap Routing Layer $layer
        gui::set_heatmap Routing rebuild
        save_image -width $width $reports/congestion_[string tolower $layer].png
    }
} false
