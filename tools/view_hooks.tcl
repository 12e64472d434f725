# ===========================================================================
# view_hooks.tcl: laypnr settings for the hand-off timing views
# ===========================================================================

# laypnr's delay model lets the inputs of a gate that carry one signal
# switch together, which OpenSTA, and with it sign-off and the chip's
# timing, does not. Written so, the views asked up to 13 ps more setup and
# hold at the AXI4-Lite inputs than the block needs. The views are written
# with inputs timed one by one.
proc flow_view_delay_model {} {
    set_joint_inputs 0
}
