# ===========================================================================
# spare.mk: spare cells in the routed 1.0 GHz revision
# ===========================================================================

SPARE_OUT       ?= build/spare
SPARE_ROUTE_LAYERS := M2-M3
SPARE_LEFS      := $(CELL_LEFS) $(MACRO_LEFS)
SPARE_FILES     := 6_final.odb 6_final.def 6_final.v 6_final.spef

.PHONY: spare spare-plan

spare: $(SPARE_OUT)/reports/final_func_corners.txt $(SPARE_OUT)/reports/final_shift_corners.txt \
       $(SPARE_OUT)/6_final.gds $(SPARE_OUT)/reports/routed_die.png $(SPARE_OUT)/reports/spare_die.png
spare-plan: $(SPARE_OUT)/plan/spare_figures.txt

# A step of the spare revision, logged in its own folder
define spare_stage
	@mkdir -p $(1)/reports $(1)/logs
	@echo "== $(2)"
	@start=$$(date +%s); $(3) 2>&1 | tee $(1)/logs/$(2).log > /dev/null || { tail -20 $(1)/logs/$(2).log; \
	    echo "== $(2) failed, see $(1)/logs/$(2).log"; exit 1; }; \
	    echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(SPARE_OUT)/run_times.txt
endef

# ---------------------------------------------------------------- plan
$(STAMPS)/spare_plan.hash: $(ECO_OUT)/6_final.def FORCE
	$(call stamp,spare_plan,,$< spare/mix.tsv spare/grid.tsv scripts/spare_plan.py)

$(SPARE_OUT)/plan/spare_figures.txt: $(STAMPS)/spare_plan.hash
	$(call spare_stage,$(SPARE_OUT)/plan,spare_plan,$(PYTHON) scripts/spare_plan.py $(ECO_OUT)/6_final.def \
	    spare/mix.tsv spare/grid.tsv $(SPARE_OUT)/plan $(addprefix --lef ,$(SPARE_LEFS)))
	@cat $@

# ---------------------------------------------------------------- insert
$(STAMPS)/spare_insert.hash: $(SPARE_OUT)/plan/spare_figures.txt $(ECO_OUT)/6_final.odb FORCE
	$(call stamp,spare_insert,$(THREADS) $(FILL_CELLS),$(filter-out FORCE,$^) $(SPARE_OUT)/plan/spare_cells.tsv \
	    $(SPARE_OUT)/plan/removed_fill.txt spare/insert.tcl $(BACKEND_COMMON))

$(SPARE_OUT)/insert/spare_placed.def: $(STAMPS)/spare_insert.hash | $(CORNER_FILES)
	$(call spare_stage,$(SPARE_OUT)/insert,spare_insert,SPARE_IN=$(ECO_OUT) SPARE_PLAN=$(SPARE_OUT)/plan \
	    FLOW_OUT=$(SPARE_OUT)/insert FLOW_REPORTS=$(SPARE_OUT)/insert/reports BACKEND_CORNERS=slow \
	    $(PNR_RUN) spare/insert.tcl)

# ---------------------------------------------------------------- tie routes
# Only the tie nets are routed, on M2 and M3, with every other net held, so
# that a metal change that frees spare inputs needs no mask above M3 for them.
$(STAMPS)/spare_route.hash: $(SPARE_OUT)/insert/spare_placed.def FORCE
	$(call stamp,spare_route,$(THREADS) $(SPARE_ROUTE_LAYERS),$< $(SPARE_OUT)/insert/route_nets.txt eco/route_nets.tcl \
	    scripts/def_splice.py $(BACKEND_COMMON))

$(SPARE_OUT)/route/spliced.def: $(STAMPS)/spare_route.hash | $(CORNER_FILES)
	$(call spare_stage,$(SPARE_OUT)/route,spare_route,ROUTE_DEF=$(SPARE_OUT)/insert/spare_placed.def \
	    ROUTE_NET_FILE=$(SPARE_OUT)/insert/route_nets.txt \
	    ROUTE_LAYERS=$(SPARE_ROUTE_LAYERS) BACKEND_CORNERS=slow FLOW_OUT=$(SPARE_OUT)/route FLOW_REPORTS=$(SPARE_OUT)/route/reports \
	    $(PNR_RUN) eco/route_nets.tcl)
	$(PYTHON) scripts/def_splice.py $(SPARE_OUT)/insert/spare_placed.def $(SPARE_OUT)/route/nets_routed.def \
	    $(SPARE_OUT)/insert/route_nets.txt $@

# ---------------------------------------------------------------- revision
# The folder holds what the own checks read beside the layout: the
# synthesized netlist, the placement and the scan chains of the base.
$(STAMPS)/spare_finish.hash: $(SPARE_OUT)/route/spliced.def FORCE
	$(call stamp,spare_finish,$(THREADS) $(CUT_RESISTANCE),$< eco/finish_def.tcl eco/eco_save.tcl $(BACKEND_COMMON))

$(addprefix $(SPARE_OUT)/,$(SPARE_FILES)) &: $(STAMPS)/spare_finish.hash | $(CORNER_FILES)
	$(call spare_stage,$(SPARE_OUT),spare_finish,FINISH_DEF=$(SPARE_OUT)/route/spliced.def FINISH_STAGE=spare \
	    FLOW_OUT=$(SPARE_OUT) \
	    FLOW_REPORTS=$(SPARE_OUT)/reports RMSC_CLK_PERIOD_PS=$(ECO_PERIOD_PS) BACKEND_CORNERS="slow fast" \
	    $(PNR_RUN) eco/finish_def.tcl)
	cp $(BUILD)/1_synth.v $(BUILD)/4_place.def $(SPARE_OUT)/
	cp $(REPORTS)/scan_chains.txt $(SPARE_OUT)/reports/

$(STAMPS)/spare_final_timing.hash: $(SPARE_OUT)/6_final.odb $(SPARE_OUT)/6_final.spef FORCE
	$(call stamp,spare_final_timing,$(THREADS) $(ECO_PERIOD_PS),$(filter-out FORCE,$^) constraints/rmsc_func.sdc \
	    constraints/rmsc_shift.sdc $(BACKEND_COMMON) flow/final_timing.tcl)

$(SPARE_OUT)/reports/final_func_corners.txt $(SPARE_OUT)/reports/final_shift_corners.txt &: \
        $(STAMPS)/spare_final_timing.hash | $(CORNER_FILES)
	$(call spare_stage,$(SPARE_OUT),spare_final_func,FLOW_OUT=$(SPARE_OUT) FLOW_REPORTS=$(SPARE_OUT)/reports \
	    FINAL_MODE=func FINAL_TAG= FINAL_CHECKS="timed setup hold limits" RMSC_CLK_PERIOD_PS=$(ECO_PERIOD_PS) \
	    BACKEND_CORNERS="slow typical fast" $(PNR_RUN) flow/final_timing.tcl)
	$(call spare_stage,$(SPARE_OUT),spare_final_shift,FLOW_OUT=$(SPARE_OUT) FLOW_REPORTS=$(SPARE_OUT)/reports \
	    FINAL_MODE=shift FINAL_TAG= FINAL_CHECKS="timed setup hold" \
	    BACKEND_CORNERS="slow fast" $(PNR_RUN) flow/final_timing.tcl)
	@sed -n '4,16p' $(SPARE_OUT)/reports/final_func_corners.txt

$(STAMPS)/spare_gds.hash: $(SPARE_OUT)/6_final.def FORCE
	$(call stamp,spare_gds,$(CELL_GDS) $(GDS_BLACK_BOXES),$< flow/gds.py $(KLAYOUT_TECH))

$(SPARE_OUT)/6_final.gds: $(STAMPS)/spare_gds.hash
	$(call spare_stage,$(SPARE_OUT),spare_gds,FLOW_OUT=$(SPARE_OUT) $(GDS_RUN) flow/gds.py)

$(SPARE_OUT)/reports/routed_die.png: $(STAMPS)/spare_gds.hash
	$(call spare_stage,$(SPARE_OUT),spare_routed_picture,FLOW_OUT=$(SPARE_OUT) FLOW_REPORTS=$(SPARE_OUT)/reports \
	    $(PICTURE_RUN) flow/routed_picture.tcl)

# ---------------------------------------------------------------- views
$(eval $(call view_rules,$(SPARE_OUT),$(ECO_PERIOD_PS)))

.PHONY: views-spare
views:       views-spare
views-spare: $(SPARE_OUT)/views/rmsc.lef

# ---------------------------------------------------------------- picture
$(SPARE_OUT)/reports/spare_die.png: $(STAMPS)/spare_gds.hash spare/picture.tcl
	$(call spare_stage,$(SPARE_OUT),spare_picture,FLOW_OUT=$(SPARE_OUT) FLOW_REPORTS=$(SPARE_OUT)/reports \
	    $(PICTURE_RUN) spare/picture.tcl)
