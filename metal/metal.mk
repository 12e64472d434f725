# ===========================================================================
# metal.mk: register revision 2 on the metal layers of the spare revision
# ===========================================================================

METAL_OUT          ?= build/metal
METAL_PATCH        := metal/patch.tsv
METAL_ROUTE_LAYERS := M2-M3
export SCRATCH_HOOKS = tools/scratch_hooks.tcl

.PHONY: metal

metal: $(METAL_OUT)/reports/final_func_corners.txt $(METAL_OUT)/reports/final_shift_corners.txt \
       $(METAL_OUT)/6_final.gds $(METAL_OUT)/reports/routed_die.png $(METAL_OUT)/reports/masks.txt \
       $(METAL_OUT)/1_synth.v $(METAL_OUT)/reports/changed_paths.txt $(METAL_OUT)/reports/metal_zoom.png \
       metal-equivalence

# A step of the metal revision, logged in its own folder
define metal_stage
	@mkdir -p $(1)/reports $(1)/logs
	@echo "== $(2)"
	@start=$$(date +%s); $(3) 2>&1 | tee $(1)/logs/$(2).log > /dev/null || { tail -20 $(1)/logs/$(2).log; \
	    echo "== $(2) failed, see $(1)/logs/$(2).log"; exit 1; }; \
	    echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(METAL_OUT)/run_times.txt
endef

# ---------------------------------------------------------------- edit
$(STAMPS)/metal_apply.hash: $(SPARE_OUT)/6_final.odb FORCE
	$(call stamp,metal_apply,$(THREADS),$< $(METAL_PATCH) metal/apply.tcl $(BACKEND_COMMON))

$(METAL_OUT)/apply/metal_edited.def: $(STAMPS)/metal_apply.hash | $(CORNER_FILES)
	$(call metal_stage,$(METAL_OUT)/apply,metal_apply,METAL_IN=$(SPARE_OUT) METAL_PATCH=$(METAL_PATCH) \
	    FLOW_OUT=$(METAL_OUT)/apply FLOW_REPORTS=$(METAL_OUT)/apply/reports BACKEND_CORNERS=slow \
	    $(PNR_RUN) metal/apply.tcl)

# ---------------------------------------------------------------- route
# The changed nets keep their wiring. What served a lost pin alone is
# removed below M4, and only the new nets and the branches to gained pins
# are routed, on M2 and M3, with every other wire held.
$(STAMPS)/metal_route.hash: $(METAL_OUT)/apply/metal_edited.def FORCE
	$(call stamp,metal_route,$(THREADS) $(METAL_ROUTE_LAYERS),$< $(SPARE_OUT)/6_final.def \
	    $(METAL_OUT)/apply/route_nets.txt metal/windows.tsv metal/route_branches.tcl scripts/metal_wiring.py \
	    $(SCRATCH_HOOKS) $(BACKEND_COMMON))

$(METAL_OUT)/route/spliced.def: $(STAMPS)/metal_route.hash | $(CORNER_FILES)
	@mkdir -p $(METAL_OUT)/route/reports
	$(PYTHON) scripts/metal_wiring.py prune $(SPARE_OUT)/6_final.def $(METAL_OUT)/apply/metal_edited.def \
	    $(METAL_OUT)/apply/route_nets.txt metal/windows.tsv $(METAL_OUT)/route/pruned.def $(METAL_OUT)/route/plan.tsv \
	    $(METAL_OUT)/route/reports/pruned.txt
	$(call metal_stage,$(METAL_OUT)/route,metal_route,ROUTE_DEF=$(METAL_OUT)/route/pruned.def \
	    ROUTE_PLAN=$(METAL_OUT)/route/plan.tsv ANCHOR_LENGTH=36 ANCHOR_GAP=144 \
	    ROUTE_LAYERS=$(METAL_ROUTE_LAYERS) BACKEND_CORNERS=slow FLOW_OUT=$(METAL_OUT)/route \
	    FLOW_REPORTS=$(METAL_OUT)/route/reports $(PNR_RUN) metal/route_branches.tcl)
	$(PYTHON) scripts/metal_wiring.py splice $(METAL_OUT)/route/pruned.def $(METAL_OUT)/route/branches_routed.def \
	    $(METAL_OUT)/route/plan.tsv $(METAL_OUT)/route/spliced_unchecked.def $(METAL_OUT)/route/reports/spliced.txt
	$(PYTHON) scripts/metal_wiring.py check $(METAL_OUT)/route/spliced_unchecked.def \
	    $(METAL_OUT)/apply/route_nets.txt | tee $(METAL_OUT)/route/reports/connected.txt
	mv $(METAL_OUT)/route/spliced_unchecked.def $@

# ---------------------------------------------------------------- revision
$(STAMPS)/metal_finish.hash: $(METAL_OUT)/route/spliced.def FORCE
	$(call stamp,metal_finish,$(THREADS) $(CUT_RESISTANCE),$< eco/finish_def.tcl eco/eco_save.tcl $(BACKEND_COMMON))

$(addprefix $(METAL_OUT)/,$(SPARE_FILES)) &: $(STAMPS)/metal_finish.hash | $(CORNER_FILES)
	$(call metal_stage,$(METAL_OUT),metal_finish,FINISH_DEF=$(METAL_OUT)/route/spliced.def FINISH_STAGE=metal \
	    FLOW_OUT=$(METAL_OUT) FLOW_REPORTS=$(METAL_OUT)/reports RMSC_CLK_PERIOD_PS=$(ECO_PERIOD_PS) \
	    BACKEND_CORNERS="slow fast" $(PNR_RUN) eco/finish_def.tcl)
	cp $(BUILD)/4_place.def $(METAL_OUT)/
	cp $(REPORTS)/scan_chains.txt $(METAL_OUT)/reports/

# ---------------------------------------------------------------- revision 2 netlist
# The synthesized netlist of the patched RTL is the sign-off's reference,
# and the own checks read it beside the layout. The synthesis runs in a
# make of its own, whose BUILD is the copy's flow folder.
$(METAL_OUT)/1_synth.v: FORCE
	@$(MAKE) --no-print-directory rev2-synth
	@mkdir -p $(METAL_OUT)
	@cmp -s $(REV2_OUT)/flow/1_synth.v $@ || cp $(REV2_OUT)/flow/1_synth.v $@

$(METAL_OUT)/reports/masks.txt: $(SPARE_OUT)/6_final.def $(METAL_OUT)/6_final.def scripts/mask_diff.py
	$(PYTHON) scripts/mask_diff.py $(SPARE_OUT)/6_final.def $(METAL_OUT)/6_final.def | tee $@

$(STAMPS)/metal_final_timing.hash: $(METAL_OUT)/6_final.odb $(METAL_OUT)/6_final.spef FORCE
	$(call stamp,metal_final_timing,$(THREADS) $(ECO_PERIOD_PS),$(filter-out FORCE,$^) constraints/rmsc_func.sdc \
	    constraints/rmsc_shift.sdc $(BACKEND_COMMON) flow/final_timing.tcl)

$(METAL_OUT)/reports/final_func_corners.txt $(METAL_OUT)/reports/final_shift_corners.txt &: \
        $(STAMPS)/metal_final_timing.hash | $(CORNER_FILES)
	$(call metal_stage,$(METAL_OUT),metal_final_func,FLOW_OUT=$(METAL_OUT) FLOW_REPORTS=$(METAL_OUT)/reports \
	    FINAL_MODE=func FINAL_TAG= FINAL_CHECKS="timed setup hold limits" RMSC_CLK_PERIOD_PS=$(ECO_PERIOD_PS) \
	    BACKEND_CORNERS="slow typical fast" $(PNR_RUN) flow/final_timing.tcl)
	$(call metal_stage,$(METAL_OUT),metal_final_shift,FLOW_OUT=$(METAL_OUT) FLOW_REPORTS=$(METAL_OUT)/reports \
	    FINAL_MODE=shift FINAL_TAG= FINAL_CHECKS="timed setup hold" \
	    BACKEND_CORNERS="slow fast" $(PNR_RUN) flow/final_timing.tcl)
	@sed -n '4,16p' $(METAL_OUT)/reports/final_func_corners.txt

$(STAMPS)/metal_gds.hash: $(METAL_OUT)/6_final.def FORCE
	$(call stamp,metal_gds,$(CELL_GDS) $(GDS_BLACK_BOXES),$< flow/gds.py $(KLAYOUT_TECH))

$(METAL_OUT)/6_final.gds: $(STAMPS)/metal_gds.hash
	$(call metal_stage,$(METAL_OUT),metal_gds,FLOW_OUT=$(METAL_OUT) $(GDS_RUN) flow/gds.py)

$(METAL_OUT)/reports/routed_die.png: $(STAMPS)/metal_gds.hash
	$(call metal_stage,$(METAL_OUT),metal_routed_picture,FLOW_OUT=$(METAL_OUT) FLOW_REPORTS=$(METAL_OUT)/reports \
	    $(PICTURE_RUN) flow/routed_picture.tcl)

$(METAL_OUT)/reports/metal_zoom.png: $(STAMPS)/metal_gds.hash metal/picture.tcl
	$(call metal_stage,$(METAL_OUT),metal_zoom_picture,FLOW_OUT=$(METAL_OUT) FLOW_REPORTS=$(METAL_OUT)/reports \
	    METAL_NETS=$(METAL_OUT)/apply/route_nets.txt $(PICTURE_RUN) metal/picture.tcl)

# ---------------------------------------------------------------- views
$(eval $(call view_rules,$(METAL_OUT),$(ECO_PERIOD_PS)))

.PHONY: views-metal
views:       views-metal
views-metal: $(METAL_OUT)/views/rmsc.lef

# ---------------------------------------------------------------- changed paths
$(METAL_OUT)/reports/changed_paths.txt: $(METAL_OUT)/6_final.odb $(METAL_OUT)/6_final.spef metal/changed_paths.tcl \
        | $(CORNER_FILES)
	$(call metal_stage,$(METAL_OUT),metal_changed_paths,FLOW_OUT=$(METAL_OUT) FLOW_REPORTS=$(METAL_OUT)/reports \
	    RMSC_CLK_PERIOD_PS=$(ECO_PERIOD_PS) BACKEND_CORNERS="slow fast" $(PNR_RUN) metal/changed_paths.tcl)
	@cat $@
