# ===========================================================================
# eco_equivalence.mk: eqcheck of each ECO round against the frozen RTL
# ===========================================================================
# Two proofs make a round's chain to the RTL. equivalence.mk proves the
# placed base netlist equal to the RTL, and this job proves the round's
# routed netlist equal to that netlist. Against the RTL directly, the search
# had not ended after 20 minutes, since repair on the routed base rebuilt
# the normalizing multipliers away from the inner stages that guide it.
# scan_out comes off both netlists, and the macros are compared at their
# pins as boxes of the reference.

.PHONY: eco-equivalence

eco-equivalence: $(addprefix $(ECO_OUT)/round,$(addsuffix /equivalence/passed,$(ECO_ROUNDS)))

$(ECO_OUT)/round%/equivalence/passed: $(ECO_OUT)/round%/6_final.v $(EQ_DIR)/passed \
        tools/eco_eqcheck_job.yaml tools/eco_equivalence.mk | $(LIBERTY_FILES)
	@rm -rf $(@D)
	@mkdir -p $(@D)/in
	@echo "== eqcheck, ECO round $*"
	@cp $(EQ_DIR)/in/ref.v.boxes $(@D)/in/
	@$(PYTHON) flow/strip_port.py scan_out $(BUILD)/3_global_place.v $(@D)/in/gold.v
	@$(PYTHON) flow/strip_port.py scan_out $< $(@D)/in/net.v
	@sed -e 's|@LIBERTY@|'$(subst $(space),'$(comma) ',$(realpath $(LIBERTY_FILES)))'|' \
	    -e 's|@BUDGET@|$(EQ_BUDGET)|' -e 's|@THREADS@|$(THREADS)|' tools/eco_eqcheck_job.yaml > $(@D)/job.yaml
	@cd $$(realpath $(@D)) && start=$$(date +%s) && \
	    { $(EQCHECK_RUN) job.yaml > run.log 2>&1; status=$$?; } ; \
	    echo "eqcheck round $* $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(abspath $(ECO_OUT))/run_times.txt; \
	    tail -2 run.log; \
	    if [ $$status -ne 0 ]; then echo "== eqcheck gave no proof for round $* (exit $$status), see $(@D)/run.log"; exit 1; fi
	@touch $@
