# ===========================================================================
# metal_equivalence.mk: eqcheck of the metal patch against revision 2
# ===========================================================================
# Two proofs make the chain to the revision 2 RTL. The first proves the
# revision 2 synthesized netlist (make rev2-synth) equal to that RTL, with
# the job of equivalence.mk. The second proves a patched netlist equal to
# the synthesized one. scan_out comes off every netlist and the reference,
# and the macros are compared at their pins as boxes. The unpatched spare
# netlist runs the second job as a control, which must find it different.
# The first proof lives outside the copy's flow folder, where the synthesis
# make would give equivalence.mk's rule the same target.

METAL_NETLIST         ?= build/metal/6_final.v
METAL_CONTROL_NETLIST ?= build/spare/6_final.v
METAL_GOLD            ?= $(REV2_OUT)/flow/1_synth.v
METAL_EQ_DIR          ?= $(dir $(METAL_NETLIST))equivalence
METAL_CONTROL_DIR     ?= $(dir $(METAL_NETLIST))equivalence_control
METAL_EQ_BUDGET       ?= 1800
METAL_EQ_THREADS      ?= $(THREADS)
REV2_EQ_DIR           := $(REV2_OUT)/equivalence
METAL_EQ_FILES        := tools/metal_eqcheck_job.yaml tools/metal_equivalence.mk

.PHONY: rev2-equivalence metal-equivalence metal-equivalence-control

rev2-equivalence:          $(REV2_EQ_DIR)/passed
metal-equivalence:         $(METAL_EQ_DIR)/passed
metal-equivalence-control: $(METAL_CONTROL_DIR)/failed

# metal_eqcheck(folder, job, title): one run in the real folder, with its
# exit code left in the folder's status file
define metal_eqcheck
	@sed -e 's|@LIBERTY@|'$(subst $(space),'$(comma) ',$(realpath $(LIBERTY_FILES)))'|' \
	    -e 's|@BUDGET@|$(METAL_EQ_BUDGET)|' -e 's|@THREADS@|$(METAL_EQ_THREADS)|' $(2) > $(1)/job.yaml
	@cd $$(realpath $(1)) && start=$$(date +%s) && \
	    { $(EQCHECK_RUN) job.yaml > run.log 2>&1; echo $$? > status; } ; \
	    echo "eqcheck $(3) $$(( $$(date +%s) - start )) s, exit $$(cat status)" | tee -a $(abspath $(1))/../run_times.txt; \
	    tail -2 run.log
endef

# ---------------------------------------------------------------- synthesis
$(REV2_EQ_DIR)/passed: $(METAL_GOLD) $(REV2_OUT)/sources.done tools/eqcheck_job.yaml $(METAL_EQ_FILES) | $(LIBERTY_FILES)
	@rm -rf $(@D)
	@mkdir -p $(@D)/in
	@echo "== eqcheck, revision 2 synthesis"
	@$(REFERENCE_RUN) --top rmsc $(addprefix --lib ,$(LIBERTY_FILES)) --remove-port scan_out \
	    --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(REV2_OUT)/rtl/rmsc_pkg.sv \
	    $(filter-out $(REV2_OUT)/rtl/rmsc_pkg.sv,$(sort $(wildcard $(REV2_OUT)/rtl/*.sv))) > $(@D)/reference.log 2>&1 \
	    || { tail -20 $(@D)/reference.log; exit 1; }
	@$(PYTHON) flow/strip_port.py scan_out $< $(@D)/in/net.v
	@cp -r $(dir $<)synth_stages $(@D)/in/stages
	$(call metal_eqcheck,$(@D),tools/eqcheck_job.yaml,revision 2 synthesis)
	@status=$$(cat $(@D)/status); if [ $$status -ne 0 ]; then \
	    echo "== eqcheck gave no proof of the revision 2 synthesis (exit $$status), see $(@D)/run.log"; exit 1; fi
	@touch $@

# ---------------------------------------------------------------- patch
$(METAL_EQ_DIR)/passed: $(METAL_NETLIST) $(REV2_EQ_DIR)/passed | $(LIBERTY_FILES)
	@rm -rf $(@D)
	@mkdir -p $(@D)/in
	@echo "== eqcheck, metal patch"
	@cp $(REV2_EQ_DIR)/in/ref.v.boxes $(@D)/in/
	@$(PYTHON) flow/strip_port.py scan_out $(METAL_GOLD) $(@D)/in/gold.v
	@$(PYTHON) flow/strip_port.py scan_out $< $(@D)/in/net.v
	$(call metal_eqcheck,$(@D),tools/metal_eqcheck_job.yaml,metal patch)
	@status=$$(cat $(@D)/status); if [ $$status -ne 0 ]; then \
	    echo "== eqcheck gave no proof of the metal patch (exit $$status), see $(@D)/run.log"; exit 1; fi
	@touch $@

# Only a difference found (exit 1) passes the control. An equal verdict
# would show a job blind to the change, and exit 2 decides nothing.
$(METAL_CONTROL_DIR)/failed: $(METAL_CONTROL_NETLIST) $(REV2_EQ_DIR)/passed | $(LIBERTY_FILES)
	@rm -rf $(@D)
	@mkdir -p $(@D)/in
	@echo "== eqcheck, unpatched control"
	@cp $(REV2_EQ_DIR)/in/ref.v.boxes $(@D)/in/
	@$(PYTHON) flow/strip_port.py scan_out $(METAL_GOLD) $(@D)/in/gold.v
	@$(PYTHON) flow/strip_port.py scan_out $< $(@D)/in/net.v
	$(call metal_eqcheck,$(@D),tools/metal_eqcheck_job.yaml,unpatched control)
	@status=$$(cat $(@D)/status); if [ $$status -ne 1 ]; then \
	    echo "== eqcheck found no difference in the unpatched netlist (exit $$status), see $(@D)/run.log"; exit 1; fi
	@touch $@
