# ===========================================================================
# p4_tools.mk: tool commands of the four-pass derivative's levels
# ===========================================================================

P4_SYNTH_RUN       = $(SYNTH) tools/p4_synth.tcl
