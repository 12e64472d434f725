# ===========================================================================
# p4_top_hooks.tcl: laypnr settings at the top that holds the passes
# ===========================================================================

source tools/pnr_hooks.tcl

# A pass's output register drives both a stream output and, through its
# port buffer, a scan output, so two inputs of the next pass switch
# together. laypnr's joint-input model cannot read that through the timing
# view and stops (STA-3792). The top is timed with inputs one by one, as
# sign-off's timer times them.
set_joint_inputs 0
