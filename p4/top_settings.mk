# ===========================================================================
# top_settings.mk: flow settings of the four-pass derivative's top rmsc_p4
# ===========================================================================
# The base's settings hold except for those below. Their derivation is in
# the specification, section 17.

include flow/settings.mk

# ---------------------------------------------------------------- kit
P4_PASS_VIEWS           ?= build/p4_pass/views
export MACRO_LEFS       =  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(P4_PASS_VIEWS)/rmsc_p4_pass.lef
MACRO_LIB_NAMES         =  fakeram_256x128

# ---------------------------------------------------------------- synthesis
export SYNTH_TOP        =  rmsc
export SYNTH_BLOCKS     =  rmsc_p4_pass
export SYNTH_UNITS      =  u_input u_window u_white u_seed u_output u_regfile u_status

# ---------------------------------------------------------------- floorplan
# The core is sized at 50% from the synthesized cells of all levels and the
# 20 macros. The passes stand in one row on the south channel, each at a
# whole number of M9 strap pitches from the top's first strap.
export CORE_UTILIZATION =  50
export DIE_AREA_MAX     =  135500
export CHANNEL_MIN      =  10.0
export SLICE_PITCH      =  89.856
export PASS_VIEWS       =  $(P4_PASS_VIEWS)
export PASS_SYNTH_COUNTS = build/p4_pass/reports/synth_counts.txt
export PIN_PITCH_SHORT  =  0.96
export PIN_MIN_TRACKS   =  2

# ---------------------------------------------------------------- placement
export TEST_PORTS       =  scan_en test_mode
