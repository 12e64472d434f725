# ===========================================================================
# settings.mk: flow settings of rmsc, grouped by stage
# ===========================================================================

# ---------------------------------------------------------------- kit
export PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR             =  $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF         =  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS        =  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS       =  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                           $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export SET_RC_TCL       =  $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS      =  $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Slow-corner views, LVT first. SLVT has no flops here, so flops stay LVT.
# The RVT buffers are read only for the SDC's driving cell.
LVT_LIBS                =  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122 \
                           asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120 \
                           asap7sc7p5t_AO_LVT_SS_nldm_211120 \
                           asap7sc7p5t_OA_LVT_SS_nldm_211120 \
                           asap7sc7p5t_SEQ_LVT_SS_nldm_220123
SLVT_LIBS               =  asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122 \
                           asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120 \
                           asap7sc7p5t_AO_SLVT_SS_nldm_211120 \
                           asap7sc7p5t_OA_SLVT_SS_nldm_211120
DRIVER_LIBS             =  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122
MACRO_LIB_NAMES         =  fakeram_256x128 fakeram7_256x256

# ---------------------------------------------------------------- synthesis
# No scan twin (DFFHQx4, DFFLQx4), asynchronous controls, falling edges
# and latches. Scan flops come in by the swap after the floorplan.
export SYNTH_DONT_USE   =  DFFHQx4* DFFLQx4* DFFASRHQN* DFFL* DHL* DLL* SDF* *_ASAP7_75t_R

# ---------------------------------------------------------------- floorplan
export CORE_UTILIZATION =  50
export CORE_ASPECT      =  1.4
export CORE_MARGIN      =  2.16
export CHANNEL_RAW      =  13
export CHANNEL_PASS     =  20
export INPUT_AREA_SHARE =  0.5
export MACRO_HALO       =  2.0
export PIN_LAYER_HOR    =  M4
export PIN_LAYER_VER    =  M5
export SIGNAL_LAYERS    =  M1-M7
export M7_RESERVE_EVERY =  3
export M7_RESERVE_FIRST =  0

# Power grid: rails on M1 and M2, M9 straps over the core, M8 over macros.
export PDN_M9_WIDTH     =  1.6
export PDN_M9_PITCH     =  9.984
export PDN_M9_INSET     =  5.0
export PDN_M8_WIDTH     =  1.6
export PDN_M8_PITCH     =  10.8

export TAP_CELL         =  TAPCELL_ASAP7_75t_L
export TAP_DISTANCE     =  25
export TAP_LIMIT        =  30

# Same-polarity scan twins of the kit's rising-edge flops.
export SCAN_MAP         =  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L \
                           DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
                           DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
export SCAN_CHAINS      =  16
export SCAN_EXCLUDE     =  u_reset_core.* u_reset_axil.*
export SCAN_OUT_BUFFER  =  BUFx2_ASAP7_75t_L

# ---------------------------------------------------------------- placement
# The constraints leave scan_en and test_mode free for layout, so that the
# shift paths are timed and repaired too. Stage reports hold them low.
PNR_SDC_ENV             =  RMSC_TEST_PINS_FREE=1

export PNR_DONT_USE     =  DFFHQx4* DFFLQx4* DFFASRHQN* DFFL* DHL* DLL* *_ASAP7_75t_R
export PLACE_DENSITY    =  0.60
export PORT_BUFFER      =  BUFx2_ASAP7_75t_L
export PLACE_SEED       =  1
export TIMING_PATHS     =  20
