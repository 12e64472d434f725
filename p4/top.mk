# ===========================================================================
# top.mk: the four-pass derivative's top rmsc_p4 with its four passes
# ===========================================================================
# Run from the project's root as make -f p4/top.mk, after make p4-sources
# and the pass's views. Each stage starts from the database that the stage
# before it saved, and reruns only when the content of its inputs changed.

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := place

THREADS       ?= 8
BUILD         ?= build/p4_top
P4_OUT        ?= build/p4
GDS_RUN       := klayout -b -r

include p4/top_settings.mk
include tools/tools.mk
include tools/p4_tools.mk
include tools/sim.mk
export PNR_HOOKS = tools/p4_top_hooks.tcl

REPORTS       := $(BUILD)/reports
LOGS          := $(BUILD)/logs
STAMPS        := $(BUILD)/stamps
LIB_DIR       := $(BUILD)/lib

RTL_FILES     := $(P4_OUT)/rtl/rmsc_pkg.sv $(filter-out $(P4_OUT)/rtl/rmsc_pkg.sv,$(sort $(wildcard $(P4_OUT)/rtl/*.sv)))
SDC_FUNC      := constraints/rmsc_p4_func.sdc
SDC_SHIFT     := constraints/rmsc_p4_shift.sdc
SYNTH_LIBS    := $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(LVT_LIBS) $(SLVT_LIBS) $(DRIVER_LIBS)))
RAW_LIBS      := $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACRO_LIB_NAMES)))
PASS_LIB       = $(PASS_VIEWS)/rmsc_p4_pass_$(1).lib
MACRO_LIBS    := $(RAW_LIBS) $(call PASS_LIB,slow)
LIBERTY_FILES := $(SYNTH_LIBS) $(MACRO_LIBS)
FAST_LIBERTY_FILES    := $(subst _SS_,_FF_,$(SYNTH_LIBS)) $(RAW_LIBS:.lib=_fast.lib) $(call PASS_LIB,fast)
TYPICAL_LIBERTY_FILES := $(subst _SS_,_TT_,$(SYNTH_LIBS)) $(RAW_LIBS:.lib=_typical.lib) $(call PASS_LIB,typical)
CORNER_FILES  := $(LIBERTY_FILES) $(FAST_LIBERTY_FILES) $(TYPICAL_LIBERTY_FILES)
PASS_VIEW_FILES := $(PASS_VIEWS)/rmsc_p4_pass.lef $(foreach corner,slow typical fast,$(call PASS_LIB,$(corner)))

export FLOW_OUT       = $(BUILD)
export FLOW_REPORTS   = $(REPORTS)
export FLOW_THREADS   = $(THREADS)
export SDC_HELPER_DIR = /opt/signoff
export BACKEND_HOOKS  = tools/backend_hooks.tcl
export RTL_FILES SDC_FUNC SDC_SHIFT SYNTH_LIBS MACRO_LIBS LIBERTY_FILES FAST_LIBERTY_FILES TYPICAL_LIBERTY_FILES

# Scripts that every stage reads, beside its own
COMMON        := flow/load.tcl flow/checks.tcl flow/timing.tcl p4/stage_timing.tcl p4/top_checks.tcl \
                 flow/constraints.tcl flow/settings.mk p4/top_settings.mk tools/tools.mk tools/pnr_hooks.tcl \
                 tools/p4_top_hooks.tcl
FLOORPLAN_TCL := p4/top_floorplan.tcl p4/top_pins.tcl p4/top_pdn.tcl flow/taps.tcl flow/m7_reserve.tcl \
                 flow/scan_swap.tcl

.PHONY: synth floorplan place_global place picture cts route final congestion own-checks FORCE

synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_floorplan.odb
place_global: $(BUILD)/3_global_place.odb
place:        $(BUILD)/4_place.odb
picture:      $(REPORTS)/placed_die.png
cts:          $(BUILD)/5_cts.odb
route:        $(BUILD)/6_route.odb
final:        $(REPORTS)/final_func_corners.txt $(BUILD)/6_final.gds $(REPORTS)/routed_die.png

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
	$(call stamp,synth,$(THREADS) $(SYNTH_TOP) $(SYNTH_BLOCKS) $(SYNTH_UNITS),$(RTL_FILES) $(SDC_FUNC) \
	    $(call PASS_LIB,slow) tools/p4_synth.tcl tools/p4_tools.mk flow/settings.mk p4/top_settings.mk)

$(STAMPS)/floorplan.hash: $(BUILD)/1_synth.v FORCE
	$(call stamp,floorplan,$(THREADS),$< $(SDC_FUNC) $(COMMON) $(FLOORPLAN_TCL) $(PASS_VIEW_FILES) \
	    $(PASS_SYNTH_COUNTS))

$(STAMPS)/place_global.hash: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,place_global,$(THREADS),$< $(SDC_FUNC) $(COMMON) p4/top_global_place.tcl p4/top_scan_stitch.tcl)

$(STAMPS)/place.hash: $(BUILD)/3_global_place.odb FORCE
	$(call stamp,place,$(THREADS),$< $(SDC_FUNC) $(COMMON) p4/top_detail_place.tcl)

$(STAMPS)/picture.hash: $(BUILD)/4_place.def FORCE
	$(call stamp,picture,,$< flow/picture.tcl)

BACKEND       := $(COMMON) flow/corners.tcl flow/backend_timing.tcl flow/tree_constraints.tcl \
                 flow/open_inputs.tcl flow/clock_report.tcl p4/top_clocks.tcl $(BACKEND_HOOKS)

$(STAMPS)/cts.hash: $(BUILD)/4_place.odb FORCE
	$(call stamp,cts,$(THREADS) $(CTS_SINK_SLEW) $(CTS_MAX_SKEW) $(CTS_MACRO_BUFFER) $(CTS_BALANCE_BUFFER) $(CTS_BALANCE_STEP) \
	    $(CTS_SETUP_MARGIN) $(CTS_HOLD_MARGIN),$< $(SDC_FUNC) $(BACKEND) $(PASS_VIEW_FILES) p4/top_cts.tcl)

$(STAMPS)/route.hash: $(BUILD)/5_cts.odb FORCE
	$(call stamp,route,$(THREADS) $(ROUTE_SIGNAL_LAYERS) $(ROUTE_CLOCK_LAYERS) $(ROUTE_ADJUSTMENT) \
	    $(ROUTE_SETUP_MARGIN) $(ROUTE_HOLD_MARGIN) $(ROUTE_TIME_LIMIT) $(FILL_CELLS),$< $(SDC_FUNC) \
	    $(BACKEND) p4/top_route.tcl flow/check_m7_routes.py)

$(STAMPS)/finish.hash: $(BUILD)/6_route.odb FORCE
	$(call stamp,finish,$(THREADS) $(CUT_RESISTANCE),$< $(BACKEND) flow/finish.tcl)

$(STAMPS)/gds.hash: $(BUILD)/6_final.def FORCE
	$(call stamp,gds,$(CELL_GDS) $(GDS_BLACK_BOXES),$< $(CELL_GDS) flow/gds.py $(KLAYOUT_TECH))

$(STAMPS)/final_timing.hash: $(BUILD)/6_final.odb $(BUILD)/6_final.spef FORCE
	$(call stamp,final_timing,$(THREADS),$(filter-out FORCE,$^) $(SDC_FUNC) $(SDC_SHIFT) $(BACKEND) \
	    $(PASS_VIEW_FILES) p4/top_final_timing.tcl)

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
	$(call run_stage,floorplan,$(PNR_SDC_ENV) $(PNR_RUN) p4/top_floorplan.tcl)

$(BUILD)/3_global_place.odb $(BUILD)/3_global_place.v &: $(STAMPS)/place_global.hash | $(LIBERTY_FILES)
	$(call run_stage,place_global,$(PNR_SDC_ENV) $(PNR_RUN) p4/top_global_place.tcl)

$(BUILD)/4_place.odb $(BUILD)/4_place.def &: $(STAMPS)/place.hash | $(LIBERTY_FILES)
	$(call run_stage,place,$(PNR_SDC_ENV) $(PNR_RUN) p4/top_detail_place.tcl)

$(REPORTS)/placed_die.png: $(STAMPS)/picture.hash
	$(call run_stage,picture,$(PICTURE_RUN) flow/picture.tcl)

# ---------------------------------------------------------------- back end
$(BUILD)/5_cts.odb $(BUILD)/5_cts.def &: $(STAMPS)/cts.hash | $(CORNER_FILES)
	$(call run_stage,cts,$(PNR_SDC_ENV) BACKEND_CORNERS="slow typical fast" $(PNR_RUN) p4/top_cts.tcl)
	@sed -n '1,12p' $(REPORTS)/cts_clocks.txt
	@cat $(REPORTS)/cts_pass_clocks.txt

$(BUILD)/6_route.odb $(BUILD)/6_route.def &: $(STAMPS)/route.hash | $(CORNER_FILES)
	$(call run_stage,route,$(PNR_SDC_ENV) BACKEND_CORNERS="slow fast" $(PNR_RUN) p4/top_route.tcl)
	@$(PYTHON) flow/check_m7_routes.py $(BUILD)/6_route.def $(TECH_LEF) | tee $(REPORTS)/route_m7_check.txt \
	    || { rm -f $(BUILD)/6_route.odb $(BUILD)/6_route.def; exit 1; }

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(STAMPS)/finish.hash | $(CORNER_FILES)
	$(call run_stage,finish,BACKEND_CORNERS=slow $(PNR_RUN) flow/finish.tcl)

$(BUILD)/6_final.gds: $(STAMPS)/gds.hash
	$(call run_stage,gds,$(GDS_RUN) flow/gds.py)

$(REPORTS)/final_func_corners.txt $(REPORTS)/final_shift_corners.txt &: $(STAMPS)/final_timing.hash | $(CORNER_FILES)
	$(call run_stage,final_func,FINAL_MODE=func FINAL_SDC=$(SDC_FUNC) FINAL_CHECKS="timed setup hold limits" \
	    BACKEND_CORNERS="slow typical fast" $(PNR_RUN) p4/top_final_timing.tcl)
	$(call run_stage,final_shift,FINAL_MODE=shift FINAL_SDC=$(SDC_SHIFT) FINAL_CHECKS="timed setup hold" \
	    BACKEND_CORNERS="slow fast" $(PNR_RUN) p4/top_final_timing.tcl)
	@sed -n '1,10p' $(REPORTS)/final_func_corners.txt

# The global route of the clocked database and its congestion maps, by the
# compact derivative's script
congestion: $(BUILD)/5_cts.def
	$(call run_stage,congestion,$(PICTURE_RUN) compact/congestion.tcl)
	@grep -E '^(M[0-9]|Total) ' $(LOGS)/congestion.log || true

$(REPORTS)/routed_die.png: $(STAMPS)/routed_picture.hash
	$(call run_stage,routed_picture,$(PICTURE_RUN) flow/routed_picture.tcl)

# ---------------------------------------------------------------- own checks
# What sign-off does not judge at a hierarchy, on the routed levels and on
# the two sign-off runs. A script prints one RESULT line per figure that
# it judges. A run that ends without one, or with an exit code that its
# lines do not explain, is entered as FAIL, so that a crash never reads as
# a pass.
P4_PASS_BUILD   ?= build/p4_pass
OWN_OUT         ?= build/own_checks_p4
OWN_REPORT      ?= $(REPORTS)/own_checks.txt
SIGNOFF_TOP     ?= build/signoff/rmsc_p4
SIGNOFF_PASS    ?= build/signoff/rmsc_p4_pass
KIT_LEFS         = $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                   $(PLATFORM_DIR)/lef/fakeram7_256x256.lef

define own_check
	@echo "== $(1)"
	@start=$$(date +%s); \
	  $(2) > $(OWN_OUT)/$(1).log 2>&1; status=$$?; \
	  grep '^RESULT ' $(OWN_OUT)/$(1).log > $(OWN_OUT)/$(1).result; \
	  if [ ! -s $(OWN_OUT)/$(1).result ] || { [ $$status -ne 0 ] && ! grep -q ' FAIL$$' $(OWN_OUT)/$(1).result; }; then \
	    echo "RESULT $(1) exit=$$status - FAIL" >> $(OWN_OUT)/$(1).result; \
	  fi; \
	  awk '{ printf "%-28s %-30s %-6s %s\n", $$2, $$3, $$4, $$5 }' $(OWN_OUT)/$(1).result | tee -a $(OWN_REPORT).new; \
	  echo "   $$(( $$(date +%s) - start )) s, log in $(OWN_OUT)/$(1).log"
endef

own-checks: | $(CORNER_FILES)
	@mkdir -p $(OWN_OUT) $(dir $(OWN_REPORT))
	@rm -f $(OWN_REPORT).new
	$(call own_check,flat_netlists,$(PYTHON) p4/flatten.py $(BUILD)/1_synth.v $(P4_PASS_BUILD)/1_synth.v \
	    $(OWN_OUT)/flat_synth.v && $(PYTHON) p4/flatten.py $(BUILD)/6_final.v $(P4_PASS_BUILD)/6_final.v \
	    $(OWN_OUT)/flat_final.v && echo "RESULT flat_netlists written=2 2 PASS")
	$(call own_check,hierarchy_timing,$(PYTHON) p4/hierarchy_check.py --top $(BUILD) --pass-layout $(P4_PASS_BUILD) \
	    --liberty slow "$(SYNTH_LIBS) $(RAW_LIBS)" --liberty fast "$(subst _SS_,_FF_,$(SYNTH_LIBS)) $(RAW_LIBS:.lib=_fast.lib)" \
	    --pass-macro slow $(P4_PASS_BUILD)/lib/fakeram7_256x256.lib \
	    --pass-macro fast $(P4_PASS_BUILD)/lib/fakeram7_256x256_fast.lib \
	    --pass-view slow $(call PASS_LIB,slow) --pass-view fast $(call PASS_LIB,fast) --work $(OWN_OUT)/hierarchy)
	$(call own_check,ir_sum,$(PYTHON) p4/ir_sum.py $(SIGNOFF_TOP)/ir $(SIGNOFF_PASS)/report.json)
	$(call own_check,m7_assembled,$(PYTHON) p4/m7_assembled.py $(BUILD)/6_final.def $(P4_PASS_BUILD)/6_final.def)
	$(call own_check,levels,$(PYTHON) p4/level_figures.py $(BUILD)/6_final.def $(P4_PASS_BUILD)/6_final.def \
	    --pass-lef $(PASS_VIEWS)/rmsc_p4_pass.lef --top-chains $(REPORTS)/scan_chains.txt \
	    --pass-chains $(P4_PASS_BUILD)/reports/scan_chains.txt --lef $(KIT_LEFS))
	$(call own_check,scan_shift,$(PYTHON) scripts/scan_shift.py $(OWN_OUT)/flat_final.v --chains '' \
	    --out $(OWN_OUT)/scan_shift)
	$(call own_check,reset_unknowns,$(PYTHON) p4/reset_check.py rtl $(OWN_OUT)/flat_synth.v \
	    $(OWN_OUT)/flat_final.v --out $(OWN_OUT)/reset)
	@mv $(OWN_REPORT).new $(OWN_REPORT)
	@echo "Own checks: $(OWN_REPORT)"
	@! grep -q ' FAIL$$' $(OWN_REPORT)

FORCE:
