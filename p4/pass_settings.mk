# ===========================================================================
# pass_settings.mk: flow settings of the hardened pass rmsc_p4_pass
# ===========================================================================
# The base's settings hold except for those below. Their derivation is in
# the specification, section 17.

include flow/settings.mk

# ---------------------------------------------------------------- kit
export MACRO_LEFS       =  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
MACRO_LIB_NAMES         =  fakeram7_256x256

# ---------------------------------------------------------------- synthesis
export SYNTH_TOP        =  rmsc_p4_pass
export SYNTH_UNITS      =  g_channel[0] g_channel[1] g_channel[2] u_line0 u_line1

# ---------------------------------------------------------------- floorplan
# The slice of the top is 89.856 um, nine M9 strap pitches. The block is
# 1.728 um narrower, which leaves the top a routing gap between copies for
# the stream joins. The height is the top's core less its south channel.
export BLOCK_WIDTH      =  88.128
export BLOCK_HEIGHT     =  293.76
export CHANNEL_PASS     =  22.14
export STREAM_PIN_PITCH =  0.96
export SOUTH_PINS       =  clk reset scan_en scan_in* scan_out*

# The block's straps are its supply pins. Their first west edge lies
# 1.04 um into the block, so nine VDD and nine VSS straps fit, and the
# top places each copy where its own straps fall on them.
export PDN_M9_INSET     =  1.0

# ---------------------------------------------------------------- placement
# The block has no test_mode: the stage reports hold scan_en alone.
PNR_SDC_ENV             =  RMSC_SCAN_EN_FREE=1
export TEST_PORTS       =  scan_en
export SCAN_EXCLUDE     =

# ---------------------------------------------------------------- clock tree
export CTS_SINK_SLEW      = 60
export CTS_MAX_SKEW       = 30
export CTS_MACRO_BUFFER   = BUFx6f_ASAP7_75t_L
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
export CUT_RESISTANCE      = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
export CELL_GDS            = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_BLACK_BOXES     = fakeram*
export KLAYOUT_TECH        = $(PLATFORM_DIR)/KLayout/asap7.lyt
export PICTURE_WIDTH       = 240
