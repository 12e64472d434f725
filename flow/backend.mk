# ===========================================================================
# backend.mk: clock trees, routing, final layout and timing
# ===========================================================================
# Included by the root Makefile after its own stages. Each stage starts
# from the database that the stage before it saved.

# ---------------------------------------------------------------- corners
# Hold is repaired at the fast corner and clock slew is judged at the
# typical one. Each macro view is typical only, and a copy under its own
# library name serves each further corner.
FAST_LIBERTY_FILES    := $(subst _SS_,_FF_,$(SYNTH_LIBS)) $(MACRO_LIBS:.lib=_fast.lib)
TYPICAL_LIBERTY_FILES := $(subst _SS_,_TT_,$(SYNTH_LIBS)) $(MACRO_LIBS:.lib=_typical.lib)
CORNER_FILES          := $(LIBERTY_FILES) $(FAST_LIBERTY_FILES) $(TYPICAL_LIBERTY_FILES)
export FAST_LIBERTY_FILES TYPICAL_LIBERTY_FILES
export BACKEND_HOOKS   = tools/backend_hooks.tcl

# ---------------------------------------------------------------- clock trees
export CTS_SINK_SLEW      = 60
export CTS_MAX_SKEW       = 30
export CTS_MACRO_BUFFER   = BUFx6f_ASAP7_75t_L
export CTS_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
export CTS_SETUP_MARGIN   = 50
export CTS_HOLD_MARGIN    = 10

# ---------------------------------------------------------------- routing
export ROUTE_SIGNAL_LAYERS = M2-M7
export ROUTE_CLOCK_LAYERS  = M4-M7
export ROUTE_ADJUSTMENT    = M2 0.25 M3-M7 0.15
export ROUTE_SETUP_MARGIN  = 95
export ROUTE_HOLD_MARGIN   = 5
export ROUTE_TIME_LIMIT    = 3600
export FILL_CELLS          = $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                             $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# ---------------------------------------------------------------- final
# Cut resistances in ohms, from the platform's setRC.tcl.
export CUT_RESISTANCE      = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
export CELL_GDS            = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_BLACK_BOXES     = fakeram*
export KLAYOUT_TECH        = $(PLATFORM_DIR)/KLayout/asap7.lyt
export PICTURE_WIDTH       = 600
ECO_PERIOD_PS              = 1000
GDS_RUN                    = klayout -b -r

BACKEND_COMMON := $(COMMON) flow/corners.tcl flow/backend_timing.tcl flow/tree_constraints.tcl \
                  flow/open_inputs.tcl flow/clock_report.tcl flow/backend.mk $(BACKEND_HOOKS)
BACKEND_VALUES  = $(THREADS) $(CTS_SINK_SLEW) $(CTS_MAX_SKEW) $(CTS_MACRO_BUFFER) $(CTS_BALANCE_BUFFER) \
                  $(CTS_SETUP_MARGIN) $(CTS_HOLD_MARGIN)

.PHONY: cts route final

cts:   $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
final: $(REPORTS)/final_func_corners.txt $(REPORTS)/final_shift_corners.txt \
       $(REPORTS)/final_func_1000_corners.txt $(BUILD)/6_final.gds $(REPORTS)/routed_die.png

# ---------------------------------------------------------------- libraries
$(LIB_DIR)/%_fast.lib: $(LIB_DIR)/%.lib
	@sed '1s/^library *( *\([A-Za-z0-9_]*\) *)/library(\1_fast)/' $< > $@

$(LIB_DIR)/%_typical.lib: $(LIB_DIR)/%.lib
	@sed '1s/^library *( *\([A-Za-z0-9_]*\) *)/library(\1_typical)/' $< > $@

# ---------------------------------------------------------------- stamps
$(STAMPS)/cts.hash: $(BUILD)/4_place.odb FORCE
	$(call stamp,cts,$(BACKEND_VALUES),$< $(SDC_FUNC) $(BACKEND_COMMON) flow/cts.tcl)

$(STAMPS)/route.hash: $(BUILD)/5_cts.odb FORCE
	$(call stamp,route,$(THREADS) $(ROUTE_SIGNAL_LAYERS) $(ROUTE_CLOCK_LAYERS) $(ROUTE_ADJUSTMENT) \
	    $(ROUTE_SETUP_MARGIN) $(ROUTE_HOLD_MARGIN) $(ROUTE_TIME_LIMIT) $(FILL_CELLS),$< $(SDC_FUNC) \
	    $(BACKEND_COMMON) flow/route.tcl flow/check_m7_routes.py)

$(STAMPS)/finish.hash: $(BUILD)/6_route.odb FORCE
	$(call stamp,finish,$(THREADS) $(CUT_RESISTANCE),$< $(BACKEND_COMMON) flow/finish.tcl)

$(STAMPS)/gds.hash: $(BUILD)/6_final.def FORCE
	$(call stamp,gds,$(CELL_GDS) $(GDS_BLACK_BOXES),$< flow/gds.py $(KLAYOUT_TECH))

$(STAMPS)/final_timing.hash: $(BUILD)/6_final.odb $(BUILD)/6_final.spef FORCE
	$(call stamp,final_timing,$(THREADS) $(ECO_PERIOD_PS),$(filter-out FORCE,$^) constraints/rmsc_func.sdc \
	    constraints/rmsc_shift.sdc $(BACKEND_COMMON) flow/final_timing.tcl)

$(STAMPS)/routed_picture.hash: $(BUILD)/6_final.def FORCE
	$(call stamp,routed_picture,$(PICTURE_WIDTH),$< flow/routed_picture.tcl)

# ---------------------------------------------------------------- stages
$(BUILD)/5_cts.odb $(BUILD)/5_cts.def &: $(STAMPS)/cts.hash | $(CORNER_FILES)
	$(call run_stage,cts,$(PNR_SDC_ENV) BACKEND_CORNERS="slow typical fast" $(PNR_RUN) flow/cts.tcl)
	@sed -n '1,16p' $(REPORTS)/cts_clocks.txt

# The reserved M7 tracks are checked on the routed DEF by a script of its
# own, apart from the router's view of its obstructions.
$(BUILD)/6_route.odb $(BUILD)/6_route.def &: $(STAMPS)/route.hash | $(CORNER_FILES)
	$(call run_stage,route,$(PNR_SDC_ENV) BACKEND_CORNERS="slow fast" $(PNR_RUN) flow/route.tcl)
	@$(PYTHON) flow/check_m7_routes.py $(BUILD)/6_route.def $(TECH_LEF) | tee $(REPORTS)/route_m7_check.txt \
	    || { rm -f $(BUILD)/6_route.odb $(BUILD)/6_route.def; exit 1; }

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(STAMPS)/finish.hash | $(CORNER_FILES)
	$(call run_stage,finish,BACKEND_CORNERS=slow $(PNR_RUN) flow/finish.tcl)

$(BUILD)/6_final.gds: $(STAMPS)/gds.hash
	$(call run_stage,gds,$(GDS_RUN) flow/gds.py)

# Sign-off's modes: the test pins held by each SDC, as sign-off reads it.
# The third run counts the endpoints that the 1.0 GHz revision must mend.
$(REPORTS)/final_func_corners.txt $(REPORTS)/final_shift_corners.txt $(REPORTS)/final_func_1000_corners.txt &: \
        $(STAMPS)/final_timing.hash | $(CORNER_FILES)
	$(call run_stage,final_func,FINAL_MODE=func FINAL_TAG= FINAL_CHECKS="timed setup hold limits" \
	    BACKEND_CORNERS="slow typical fast" $(PNR_RUN) flow/final_timing.tcl)
	$(call run_stage,final_shift,FINAL_MODE=shift FINAL_TAG= FINAL_CHECKS="timed setup hold" \
	    BACKEND_CORNERS="slow fast" $(PNR_RUN) flow/final_timing.tcl)
	$(call run_stage,final_func_1000,FINAL_MODE=func FINAL_TAG=_1000 FINAL_CHECKS=timed \
	    RMSC_CLK_PERIOD_PS=$(ECO_PERIOD_PS) BACKEND_CORNERS=slow $(PNR_RUN) flow/final_timing.tcl)
	@sed -n '4,12p' $(REPORTS)/final_func_1000_corners.txt

$(REPORTS)/routed_die.png: $(STAMPS)/routed_picture.hash
	$(call run_stage,routed_picture,$(PICTURE_RUN) flow/routed_picture.tcl)
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 kB"; exit 1; }
