# ===========================================================================
# equivalence.mk: equivalence of the placed netlist with the RTL
# ===========================================================================

EQ_DIR    := $(BUILD)/equivalence
EQ_BUDGET ?= 1800

# scan_out is tied low in the RTL and driven by the chains in the netlist,
# so it comes off both: the reference loses the port, and a copy of the
# netlist keeps its drivers on a wire. eqcheck refuses paths through a
# symbolic link, so it runs in the real folder behind build.

$(EQ_DIR)/passed: $(STAMPS)/equivalence.hash | $(LIBERTY_FILES)
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in $(REPORTS) $(LOGS)
	@echo "== eqcheck"

	@$(REFERENCE_RUN) --top rmsc $(addprefix --lib ,$(LIBERTY_FILES)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(LOGS)/reference.log 2>&1 \
	    || { tail -20 $(LOGS)/reference.log; exit 1; }
	@$(PYTHON) flow/strip_port.py scan_out $(BUILD)/3_global_place.v $(EQ_DIR)/in/net.v
	@cp -r $(BUILD)/synth_stages $(EQ_DIR)/in/stages
	@sed -e 's|@LIBERTY@|'$(subst $(space),'$(comma) ',$(realpath $(LIBERTY_FILES)))'|' \
	    -e 's|@BUDGET@|$(EQ_BUDGET)|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml
	@cd $$(realpath $(EQ_DIR)) && start=$$(date +%s) && \
	    { $(EQCHECK_RUN) job.yaml > run.log 2>&1; status=$$?; } ; \
	    echo "eqcheck $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(abspath $(REPORTS))/run_times.txt; \
	    tail -5 run.log; cp run.log $(abspath $(LOGS))/eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "== eqcheck gave no proof (exit $$status), see $(LOGS)/eqcheck.log"; exit 1; fi
	@touch $@
