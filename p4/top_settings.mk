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

# ---------------------------------------------------------------- clock tree
export CTS_SINK_SLEW      = 60
export CTS_MAX_SKEW       = 30
export CTS_MACRO_BUFFER   = BUFx6f_ASAP7_75t_L
export CTS_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BALANCE_STEP   = 16
export CTS_SETUP_MARGIN   = 50
export CTS_HOLD_MARGIN    = 15

# ---------------------------------------------------------------- routing
export ROUTE_SIGNAL_LAYERS = M2-M7
export ROUTE_CLOCK_LAYERS  = M4-M7
export ROUTE_ADJUSTMENT    = M2 0.25 M3-M7 0.15
export ROUTE_SETUP_MARGIN  = 45
export ROUTE_HOLD_MARGIN   = 10
export ROUTE_TIME_LIMIT    = 3600
export FILL_CELLS          = $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                             $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# ---------------------------------------------------------------- final
# The passes' GDS joins the kit's cell layouts, so the top's GDS holds
# them whole.
export CUT_RESISTANCE      = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
export CELL_GDS            = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
                             $(P4_PASS_VIEWS)/rmsc_p4_pass.gds
export GDS_BLACK_BOXES     = fakeram*
export KLAYOUT_TECH        = $(PLATFORM_DIR)/KLayout/asap7.lyt
export PICTURE_WIDTH       = 720
