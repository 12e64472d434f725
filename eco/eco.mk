# ===========================================================================
# eco.mk: timing ECO rounds of the 1.0 GHz revision
# ===========================================================================
# Each round starts from a copy of the database of the round before it,
# the first from the routed base, and saves its own in ECO_OUT/roundN.
# The revision is the last round's database, timed and drawn as the base.

ECO_OUT         ?= build/eco

# Arrival difference between clk and axil_clk that the crossings must take
# at hold, as the flow times it; sign-off reads their hold about 10 ps lower.
ECO_WINDOW_PS   := 40
ECO_ROUNDS      := 1
ECO_LAST        := $(ECO_OUT)/round$(lastword $(ECO_ROUNDS))
ECO_FILES       := 6_final.odb 6_final.def 6_final.v 6_final.spef
ECO_COMMON      := $(BACKEND_COMMON) eco/eco.mk eco/eco_timing.tcl eco/eco_save.tcl

.PHONY: eco eco-rounds

eco: $(ECO_OUT)/reports/final_func_corners.txt $(ECO_OUT)/reports/final_shift_corners.txt \
     $(ECO_OUT)/6_final.gds $(ECO_OUT)/reports/routed_die.png $(ECO_OUT)/reports/rounds.txt eco-equivalence
eco-rounds: $(addprefix $(ECO_OUT)/round,$(addsuffix /6_final.odb,$(ECO_ROUNDS)))

# A round's tool run, logged in the round's folder
define eco_stage
	@mkdir -p $(1)/reports $(1)/logs
	@echo "== $(2)"
	@start=$$(date +%s); $(3) 2>&1 | tee $(1)/logs/$(2).log > /dev/null || { tail -20 $(1)/logs/$(2).log; \
	    echo "== $(2) failed, see $(1)/logs/$(2).log"; exit 1; }; \
	    echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_OUT)/run_times.txt
endef

# ---------------------------------------------------------------- rounds
# round_rule(N, input folder)
define round_rule
$(STAMPS)/eco_round$(1).hash: $(addprefix $(2)/,6_final.odb 6_final.spef) FORCE
	$$(call stamp,eco_round$(1),$(THREADS) $(ECO_PERIOD_PS) $(ECO_WINDOW_PS),$$(filter-out FORCE,$$^) eco/round$(1).tcl \
	    $(ECO_COMMON) constraints/rmsc_func.sdc constraints/rmsc_shift.sdc)

$(addprefix $(ECO_OUT)/round$(1)/,$(ECO_FILES)) &: $(STAMPS)/eco_round$(1).hash | $(CORNER_FILES)
	$$(call eco_stage,$(ECO_OUT)/round$(1),eco_round$(1),ECO_IN=$(2) ECO_ROUND=$(1) ECO_WINDOW_PS=$(ECO_WINDOW_PS) \
	    FLOW_OUT=$(ECO_OUT)/round$(1) FLOW_REPORTS=$(ECO_OUT)/round$(1)/reports \
	    RMSC_CLK_PERIOD_PS=$(ECO_PERIOD_PS) BACKEND_CORNERS="slow fast" $(PNR_RUN) eco/round$(1).tcl)
endef

$(eval $(call round_rule,1,$(BUILD)))
$(foreach round,$(wordlist 2,99,$(ECO_ROUNDS)),$(eval $(call round_rule,$(round),$(ECO_OUT)/round$(shell expr $(round) - 1))))

# ---------------------------------------------------------------- revision
# The revision's folder holds what the own checks read beside the layout:
# the synthesized netlist, the placement and the scan chains of the base.
$(addprefix $(ECO_OUT)/,$(ECO_FILES)) &: $(addprefix $(ECO_LAST)/,$(ECO_FILES))
	@mkdir -p $(ECO_OUT)/reports
	cp $(addprefix $(ECO_LAST)/,$(ECO_FILES)) $(ECO_OUT)/
	cp $(BUILD)/1_synth.v $(BUILD)/4_place.def $(ECO_OUT)/
	cp $(REPORTS)/scan_chains.txt $(ECO_OUT)/reports/

$(ECO_OUT)/reports/rounds.txt: $(addprefix $(ECO_OUT)/round,$(addsuffix /6_final.odb,$(ECO_ROUNDS)))
	@mkdir -p $(ECO_OUT)/reports
	@for round in $(ECO_ROUNDS); do cat $(ECO_OUT)/round$$round/reports/eco_round$${round}_summary.txt; done > $@
	@cat $@

$(STAMPS)/eco_final_timing.hash: $(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.spef FORCE
	$(call stamp,eco_final_timing,$(THREADS) $(ECO_PERIOD_PS),$(filter-out FORCE,$^) constraints/rmsc_func.sdc \
	    constraints/rmsc_shift.sdc $(BACKEND_COMMON) flow/final_timing.tcl)

$(ECO_OUT)/reports/final_func_corners.txt $(ECO_OUT)/reports/final_shift_corners.txt &: \
        $(STAMPS)/eco_final_timing.hash | $(CORNER_FILES)
	$(call eco_stage,$(ECO_OUT),eco_final_func,FLOW_OUT=$(ECO_OUT) FLOW_REPORTS=$(ECO_OUT)/reports \
	    FINAL_MODE=func FINAL_TAG= FINAL_CHECKS="timed setup hold limits" RMSC_CLK_PERIOD_PS=$(ECO_PERIOD_PS) \
	    BACKEND_CORNERS="slow typical fast" $(PNR_RUN) flow/final_timing.tcl)
	$(call eco_stage,$(ECO_OUT),eco_final_shift,FLOW_OUT=$(ECO_OUT) FLOW_REPORTS=$(ECO_OUT)/reports \
	    FINAL_MODE=shift FINAL_TAG= FINAL_CHECKS="timed setup hold" \
	    BACKEND_CORNERS="slow fast" $(PNR_RUN) flow/final_timing.tcl)
	@sed -n '4,16p' $(ECO_OUT)/reports/final_func_corners.txt

$(STAMPS)/eco_gds.hash: $(ECO_OUT)/6_final.def FORCE
	$(call stamp,eco_gds,$(CELL_GDS) $(GDS_BLACK_BOXES),$< flow/gds.py $(KLAYOUT_TECH))

$(ECO_OUT)/6_final.gds: $(STAMPS)/eco_gds.hash
	$(call eco_stage,$(ECO_OUT),eco_gds,FLOW_OUT=$(ECO_OUT) $(GDS_RUN) flow/gds.py)

$(ECO_OUT)/reports/routed_die.png: $(STAMPS)/eco_gds.hash
	$(call eco_stage,$(ECO_OUT),eco_routed_picture,FLOW_OUT=$(ECO_OUT) FLOW_REPORTS=$(ECO_OUT)/reports \
	    $(PICTURE_RUN) flow/routed_picture.tcl)
