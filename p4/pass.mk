# ===========================================================================
# pass.mk: the hardened pass rmsc_p4_pass from RTL to its views
# ===========================================================================
# Run from the project's root as make -f p4/pass.mk, after make p4-sources.
# Each stage starts from the database that the stage before it saved, and
# reruns only when the content of its inputs changed.

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := final

THREADS       ?= 8
BUILD         ?= build/p4_pass
P4_OUT        ?= build/p4
GDS_RUN       := klayout -b -r

include p4/pass_settings.mk
include tools/tools.mk
include tools/p4_tools.mk

REPORTS       := $(BUILD)/reports
LOGS          := $(BUILD)/logs
STAMPS        := $(BUILD)/stamps
LIB_DIR       := $(BUILD)/lib

RTL_FILES     := $(addprefix $(P4_OUT)/rtl/,rmsc_pkg.sv rmsc_clock_gate.sv rmsc_pass_channel.sv \
                 rmsc_sram_pass.sv rmsc_p4_pass.sv)
SDC_FUNC      := constraints/rmsc_p4_pass_func.sdc
SDC_SHIFT     := constraints/rmsc_p4_pass_shift.sdc
SYNTH_LIBS    := $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(LVT_LIBS) $(SLVT_LIBS) $(DRIVER_LIBS)))
MACRO_LIBS    := $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACRO_LIB_NAMES)))
LIBERTY_FILES := $(SYNTH_LIBS) $(MACRO_LIBS)
FAST_LIBERTY_FILES    := $(subst _SS_,_FF_,$(SYNTH_LIBS)) $(MACRO_LIBS:.lib=_fast.lib)
TYPICAL_LIBERTY_FILES := $(subst _SS_,_TT_,$(SYNTH_LIBS)) $(MACRO_LIBS:.lib=_typical.lib)
CORNER_FILES  := $(LIBERTY_FILES) $(FAST_LIBERTY_FILES) $(TYPICAL_LIBERTY_FILES)

export FLOW_OUT       = $(BUILD)
export FLOW_REPORTS   = $(REPORTS)
export FLOW_THREADS   = $(THREADS)
export SDC_HELPER_DIR = /opt/signoff
export BACKEND_HOOKS  = tools/backend_hooks.tcl
export RTL_FILES SDC_FUNC SDC_SHIFT SYNTH_LIBS MACRO_LIBS LIBERTY_FILES FAST_LIBERTY_FILES TYPICAL_LIBERTY_FILES

# Scripts that every stage reads, beside its own
COMMON        := flow/load.tcl flow/checks.tcl flow/timing.tcl p4/stage_timing.tcl flow/constraints.tcl \
                 flow/settings.mk p4/pass_settings.mk tools/tools.mk tools/pnr_hooks.tcl
BACKEND       := $(COMMON) flow/corners.tcl flow/backend_timing.tcl flow/tree_constraints.tcl \
                 flow/open_inputs.tcl flow/clock_report.tcl p4/pass_clocks.tcl $(BACKEND_HOOKS)
FLOORPLAN_TCL := p4/pass_floorplan.tcl p4/pass_pins.tcl p4/pass_pdn.tcl flow/taps.tcl \
                 flow/m7_reserve.tcl flow/scan_swap.tcl

.PHONY: synth floorplan place_global place picture cts route final views FORCE

synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_floorplan.odb
place_global: $(BUILD)/3_global_place.odb
place:        $(BUILD)/4_place.odb
picture:      $(REPORTS)/placed_die.png
cts:          $(BUILD)/5_cts.odb
route:        $(BUILD)/6_route.odb
final:        $(REPORTS)/final_func_corners.txt $(BUILD)/6_final.gds $(REPORTS)/routed_die.png
views:        $(BUILD)/views/rmsc_p4_pass.lef

# ---------------------------------------------------------------- stamps
define stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(2)"; sha256sum $(3); } | sha256sum > $(STAMPS)/$(1).new
	@cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).hash && rm $(STAMPS)/$(1).new || mv $(STAMPS)/$(1).new $(STAMPS)/$(1).hash
endef

define run_stage
	@mkdir -p $(REPORTS) $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); $(2) 2>&1 | tee $(LOGS)/$(1).log > /dev/null || { tail -20 $(LOGS)/$(1).log; echo "== $(1) failed, see $(LOGS)/$(1).log"; exit 1; }; \
	    echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(REPORTS)/run_times.txt
endef

$(STAMPS)/synth.hash: FORCE
	$(call stamp,synth,$(THREADS) $(SYNTH_TOP) $(SYNTH_UNITS),$(RTL_FILES) $(SDC_FUNC) tools/p4_synth.tcl \
	    tools/p4_tools.mk flow/settings.mk p4/pass_settings.mk)

$(STAMPS)/floorplan.hash: $(BUILD)/1_synth.v FORCE
	$(call stamp,floorplan,$(THREADS),$< $(SDC_FUNC) $(COMMON) $(FLOORPLAN_TCL))

$(STAMPS)/place_global.hash: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,place_global,$(THREADS),$< $(SDC_FUNC) $(COMMON) p4/pass_global_place.tcl flow/scan_stitch.tcl)

$(STAMPS)/place.hash: $(BUILD)/3_global_place.odb FORCE
	$(call stamp,place,$(THREADS),$< $(SDC_FUNC) $(COMMON) p4/pass_detail_place.tcl)

$(STAMPS)/picture.hash: $(BUILD)/4_place.def FORCE
	$(call stamp,picture,,$< flow/picture.tcl)

$(STAMPS)/cts.hash: $(BUILD)/4_place.odb FORCE
	$(call stamp,cts,$(THREADS) $(CTS_SINK_SLEW) $(CTS_MAX_SKEW) $(CTS_MACRO_BUFFER) $(CTS_SETUP_MARGIN) \
	    $(CTS_HOLD_MARGIN),$< $(SDC_FUNC) $(BACKEND) p4/pass_cts.tcl)

$(STAMPS)/route.hash: $(BUILD)/5_cts.odb FORCE
	$(call stamp,route,$(THREADS) $(ROUTE_SIGNAL_LAYERS) $(ROUTE_CLOCK_LAYERS) $(ROUTE_ADJUSTMENT) \
	    $(ROUTE_SETUP_MARGIN) $(ROUTE_HOLD_MARGIN) $(ROUTE_TIME_LIMIT) $(FILL_CELLS),$< $(SDC_FUNC) \
	    $(BACKEND) flow/route.tcl flow/check_m7_routes.py)

$(STAMPS)/finish.hash: $(BUILD)/6_route.odb FORCE
	$(call stamp,finish,$(THREADS) $(CUT_RESISTANCE),$< $(BACKEND) flow/finish.tcl)

$(STAMPS)/gds.hash: $(BUILD)/6_final.def FORCE
	$(call stamp,gds,$(CELL_GDS) $(GDS_BLACK_BOXES),$< flow/gds.py $(KLAYOUT_TECH))

$(STAMPS)/final_timing.hash: $(BUILD)/6_final.odb $(BUILD)/6_final.spef FORCE
	$(call stamp,final_timing,$(THREADS),$(filter-out FORCE,$^) $(SDC_FUNC) $(SDC_SHIFT) $(BACKEND) \
	    p4/pass_final_timing.tcl)

$(STAMPS)/routed_picture.hash: $(BUILD)/6_final.def FORCE
	$(call stamp,routed_picture,$(PICTURE_WIDTH),$< flow/routed_picture.tcl)

# ---------------------------------------------------------------- libraries
$(LIB_DIR)/%_fast.lib: $(LIB_DIR)/%.lib
	@sed '1s/^library *( *\([A-Za-z0-9_]*\) *)/library(\1_fast)/' $< > $@

$(LIB_DIR)/%_typical.lib: $(LIB_DIR)/%.lib
	@sed '1s/^library *( *\([A-Za-z0-9_]*\) *)/library(\1_typical)/' $< > $@

$(LIB_DIR)/%.lib:
	@mkdir -p $(LIB_DIR)
	@if [ -f $(KIT_LIB_DIR)/$*.lib.gz ]; then gunzip -c $(KIT_LIB_DIR)/$*.lib.gz > $@; else cp $(KIT_LIB_DIR)/$*.lib $@; fi

# ---------------------------------------------------------------- synthesis and placement
$(BUILD)/1_synth.v: $(STAMPS)/synth.hash | $(LIBERTY_FILES)
	$(call run_stage,synth,$(P4_SYNTH_RUN))
	@cat $(REPORTS)/synth_counts.txt

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash | $(LIBERTY_FILES)
	$(call run_stage,floorplan,$(PNR_SDC_ENV) $(PNR_RUN) p4/pass_floorplan.tcl)

$(BUILD)/3_global_place.odb $(BUILD)/3_global_place.v &: $(STAMPS)/place_global.hash | $(LIBERTY_FILES)
	$(call run_stage,place_global,$(PNR_SDC_ENV) $(PNR_RUN) p4/pass_global_place.tcl)

$(BUILD)/4_place.odb $(BUILD)/4_place.def &: $(STAMPS)/place.hash | $(LIBERTY_FILES)
	$(call run_stage,place,$(PNR_SDC_ENV) $(PNR_RUN) p4/pass_detail_place.tcl)

$(REPORTS)/placed_die.png: $(STAMPS)/picture.hash
	$(call run_stage,picture,$(PICTURE_RUN) flow/picture.tcl)

# ---------------------------------------------------------------- back end
$(BUILD)/5_cts.odb $(BUILD)/5_cts.def &: $(STAMPS)/cts.hash | $(CORNER_FILES)
	$(call run_stage,cts,$(PNR_SDC_ENV) BACKEND_CORNERS="slow typical fast" $(PNR_RUN) p4/pass_cts.tcl)
	@sed -n '1,12p' $(REPORTS)/cts_clocks.txt

$(BUILD)/6_route.odb $(BUILD)/6_route.def &: $(STAMPS)/route.hash | $(CORNER_FILES)
	$(call run_stage,route,$(PNR_SDC_ENV) BACKEND_CORNERS="slow fast" $(PNR_RUN) flow/route.tcl)
	@$(PYTHON) flow/check_m7_routes.py $(BUILD)/6_route.def $(TECH_LEF) | tee $(REPORTS)/route_m7_check.txt \
	    || { rm -f $(BUILD)/6_route.odb $(BUILD)/6_route.def; exit 1; }

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(STAMPS)/finish.hash | $(CORNER_FILES)
	$(call run_stage,finish,BACKEND_CORNERS=slow $(PNR_RUN) flow/finish.tcl)

$(BUILD)/6_final.gds: $(STAMPS)/gds.hash
	$(call run_stage,gds,$(GDS_RUN) flow/gds.py)

# Sign-off's modes, each in a session of its own with the SDC as it stands
$(REPORTS)/final_func_corners.txt $(REPORTS)/final_shift_corners.txt &: $(STAMPS)/final_timing.hash | $(CORNER_FILES)
	$(call run_stage,final_func,FINAL_MODE=func FINAL_SDC=$(SDC_FUNC) FINAL_CHECKS="timed setup hold limits" \
	    BACKEND_CORNERS="slow typical fast" $(PNR_RUN) p4/pass_final_timing.tcl)
	$(call run_stage,final_shift,FINAL_MODE=shift FINAL_SDC=$(SDC_SHIFT) FINAL_CHECKS="timed setup hold" \
	    BACKEND_CORNERS="slow fast" $(PNR_RUN) p4/pass_final_timing.tcl)
	@sed -n '1,10p' $(REPORTS)/final_func_corners.txt

$(REPORTS)/routed_die.png: $(STAMPS)/routed_picture.hash
	$(call run_stage,routed_picture,$(PICTURE_RUN) flow/routed_picture.tcl)

# ---------------------------------------------------------------- views
# LEF abstract with the reserved M7 tracks open and M9 left to the supply
# pins, one Liberty model per corner, each in a session of its own, GDS,
# netlist and SPEF.
export VIEW_HOOKS = tools/view_hooks.tcl
views_env  = VIEWS_OUT=$(BUILD)/views VIEWS_WORK=$(BUILD)/views_work

$(BUILD)/views/rmsc_p4_pass.lef: $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef \
        $(BUILD)/6_final.gds $(SDC_FUNC) p4/pass_views.tcl flow/abstract_m7.py p4/abstract_m9.py scripts/m7_free.py flow/corners.tcl \
        $(VIEW_HOOKS) | $(CORNER_FILES)
	rm -rf $(BUILD)/views $(BUILD)/views_work
	mkdir -p $(BUILD)/views $(BUILD)/views_work
	$(call run_stage,views_slow,$(views_env) BACKEND_CORNERS=slow $(PNR_RUN) p4/pass_views.tcl)
	$(call run_stage,views_typical,$(views_env) BACKEND_CORNERS=typical $(PNR_RUN) p4/pass_views.tcl)
	$(call run_stage,views_fast,$(views_env) BACKEND_CORNERS=fast $(PNR_RUN) p4/pass_views.tcl)
	$(PYTHON) flow/abstract_m7.py $(BUILD)/views_work/rmsc_p4_pass_bloated.lef $(BUILD)/6_final.def \
	    $(BUILD)/views_work/rmsc_p4_pass_m7.lef
	$(PYTHON) p4/abstract_m9.py $(BUILD)/views_work/rmsc_p4_pass_m7.lef $(BUILD)/6_final.def \
	    $(BUILD)/views/rmsc_p4_pass.lef.new
	cp $(BUILD)/6_final.v $(BUILD)/views/rmsc_p4_pass.v
	cp $(BUILD)/6_final.spef $(BUILD)/views/rmsc_p4_pass.spef
	cp $(BUILD)/6_final.gds $(BUILD)/views/rmsc_p4_pass.gds
	mv $(BUILD)/views/rmsc_p4_pass.lef.new $@

FORCE:
