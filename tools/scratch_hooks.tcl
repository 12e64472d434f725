# ===========================================================================
# scratch_hooks.tcl: laypnr's end checks for scratch routing sessions
# ===========================================================================

# The metal change routes its new wiring in a scratch session whose held
# nets are open by construction and whose kept wiring has gaps under the
# block pins of the joins, so laypnr's routed and route_violations checks
# would judge wiring that never reaches the layout. The session ends on the
# antenna check alone, and the spliced layout is judged whole by the finish
# stage's checks. DRT-9890 is allowed as in the route stage.
proc flow_scratch_start {} {
    check_run -allow DRT-9890 antennas
}
