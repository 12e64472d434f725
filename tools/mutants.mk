# ===========================================================================
# mutants.mk: equivalence proofs of the surviving mutants
# ===========================================================================
# Included at the end of the root Makefile, since it sets .SECONDEXPANSION:
#   make mutant-proofs virtual-check THREADS=4

MUTANT_DIR     ?= build/mutants
MUTANT_BUDGET  ?= 900
MUTANT_JOB     := tools/mutants_job.yaml
MUTANT_PATCHES := tests/mutants

# ---------------------------------------------------------------- proofs
# Each proof compares the frozen RTL plus its golden patches against the
# frozen RTL plus its candidate patches. m93_cut takes the virtual test out
# of the output stage on both sides, so it shows that mutant 93 changes
# nothing but the virtual flag that reaches the output stage.
MUTANT_PROOFS  ?= m10 m91 m93 m93_cut

# The same mutants in the mode of the flow's own proof, where registers
# are matched with the synthesis stages as hints
MUTANT_MATCHING := m10_matching m91_matching m93_matching

candidate_m10      := m10
candidate_m91      := m91
candidate_m93      := m93
golden_m93_cut     := cut_virtual
candidate_m93_cut  := m93 cut_virtual

$(foreach number,10 91 93,$(eval candidate_m$(number)_matching := m$(number)))
$(foreach proof,m93_cut $(MUTANT_MATCHING),$(eval mode_$(proof) := replace)$(eval unset_$(proof) := fixed))

.PHONY: mutant-proofs mutant-matching

mutant-proofs: $(foreach proof,$(MUTANT_PROOFS),$(MUTANT_DIR)/$(proof)/proof.txt)
	@cat $^ | tee $(MUTANT_DIR)/proofs.txt
	@test -s $(MUTANT_DIR)/proofs.txt
	@! grep -qv ' exit 0$$' $(MUTANT_DIR)/proofs.txt

mutant-matching: $(foreach proof,$(MUTANT_MATCHING),$(MUTANT_DIR)/$(proof)/proof.txt)
	@cat $^

.SECONDEXPANSION:
.PRECIOUS: $(MUTANT_DIR)/%/ref.v $(MUTANT_DIR)/%/1_synth.v

# ---------------------------------------------------------------- sources
# The frozen RTL with a proof's patches, one folder for each side
define patched_rtl
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r $(RTL_DIR) $(1)/rtl
	@for patch in $(2); do patch -s -p1 -d $(1) < $(MUTANT_PATCHES)/$$patch.patch || exit 1; done
endef

patch_files = $(addprefix $(MUTANT_PATCHES)/,$(addsuffix .patch,$(1)))

# ---------------------------------------------------------------- reference
$(MUTANT_DIR)/%/ref.v: $(RTL_FILES) $$(call patch_files,$$(golden_$$*)) | $(LIBERTY_FILES)
	$(call patched_rtl,$(@D)/golden,$(golden_$*))
	@echo "== reference of $* (patches: $(or $(golden_$*),none))"
	@$(REFERENCE_RUN) --top rmsc $(addprefix --lib ,$(LIBERTY_FILES)) --findings $(@D)/ref.findings \
	    -o $@ $(patsubst $(RTL_DIR)/%,$(@D)/golden/rtl/%,$(RTL_FILES)) > $(@D)/reference.log 2>&1 \
	    || { tail -20 $(@D)/reference.log; exit 1; }

# ---------------------------------------------------------------- candidate netlist
# Synthesized with the flow's own script and settings
$(MUTANT_DIR)/%/1_synth.v: $(RTL_FILES) $$(call patch_files,$$(candidate_$$*)) tools/synth.tcl | $(LIBERTY_FILES)
	$(call patched_rtl,$(@D)/candidate,$(candidate_$*))
	@rm -rf $(@D)/synth_stages
	@echo "== synthesis of $* (patches: $(candidate_$*))"
	@FLOW_OUT=$(@D) FLOW_REPORTS=$(@D)/reports \
	    RTL_FILES="$(patsubst $(RTL_DIR)/%,$(@D)/candidate/rtl/%,$(RTL_FILES))" \
	    $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# ---------------------------------------------------------------- proof
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the job runs in the real folder with its inputs one level down.
# Every outcome is kept as the proof's verdict, and the summary above fails
# unless each one is exit 0.
$(MUTANT_DIR)/%/proof.txt: $(MUTANT_DIR)/%/ref.v $(MUTANT_DIR)/%/1_synth.v $(MUTANT_JOB)
	@rm -rf $(@D)/eq
	@mkdir -p $(@D)/eq/in
	@cp $(@D)/ref.v $(@D)/ref.v.boxes $(@D)/eq/in/
	@cp $(@D)/1_synth.v $(@D)/eq/in/net.v
	@cp -r $(@D)/synth_stages $(@D)/eq/in/stages
	@sed -e 's|@LIBERTY@|'$(subst $(space),'$(comma) ',$(realpath $(LIBERTY_FILES)))'|' \
	    -e 's|@MODE@|$(or $(mode_$*),reset)|' -e 's|@UNSET@|$(or $(unset_$*),coupled)|' \
	    -e 's|@BUDGET@|$(MUTANT_BUDGET)|' -e 's|@THREADS@|$(THREADS)|' $(MUTANT_JOB) > $(@D)/eq/job.yaml
	@echo "== eqcheck of $*"
	@cd $$(realpath $(@D)/eq) && start=$$(date +%s) && \
	    { $(EQCHECK_RUN) job.yaml > run.log 2>&1; status=$$?; } ; \
	    grep -h 'Verdict' run.log | tail -1; \
	    echo "$* $$(( $$(date +%s) - start )) s, exit $$status" > ../proof.txt

# ---------------------------------------------------------------- virtual beats
# Mutant 93 equals the frozen RTL when neither design presents a valid beat
# marked virtual to its output stage, which m93_cut leaves to be shown.
# Task prove seeks an inductive proof, task bounded checks to a fixed depth.
VIRTUAL_DIR    := $(MUTANT_DIR)/virtual_check
VIRTUAL_DEPTH  ?= 200
VIRTUAL_TIME   ?= 1800
VIRTUAL_FILES  := $(MUTANT_PATCHES)/virtual_check.sv $(MUTANT_PATCHES)/virtual_check.sby

.PHONY: virtual-check

virtual-check: $(VIRTUAL_DIR)/m93/prove.txt $(VIRTUAL_DIR)/frozen/prove.txt $(VIRTUAL_DIR)/frozen/bounded.txt
	@cat $^
	@! grep -qv ' exit 0$$' $^

define virtual_run
	@mkdir -p $(@D)
	@cp $(MUTANT_PATCHES)/virtual_check.sv $(@D)/
	@sed -e 's|@FILES@|$(abspath $(1))|' -e 's|@DEPTH@|$(VIRTUAL_DEPTH)|' \
	    $(MUTANT_PATCHES)/virtual_check.sby > $(@D)/virtual_check.sby
	@echo "== sby task $* on $(notdir $(@D))"
	@cd $(@D) && start=$$(date +%s) && \
	    { timeout $(VIRTUAL_TIME) sby -f virtual_check.sby $* > $*.log 2>&1; status=$$?; } ; \
	    grep -h 'DONE' $*.log | tail -1; \
	    echo "virtual_check $(notdir $(@D)) $* $$(( $$(date +%s) - start )) s, exit $$status" > $*.txt
endef

$(VIRTUAL_DIR)/frozen/%.txt: $(RTL_FILES) $(VIRTUAL_FILES)
	$(call virtual_run,$(RTL_FILES))

$(VIRTUAL_DIR)/m93/%.txt: $(RTL_FILES) $(VIRTUAL_FILES) $(MUTANT_PATCHES)/m93.patch
	$(call patched_rtl,$(@D)/source,m93)
	$(call virtual_run,$(patsubst $(RTL_DIR)/%,$(@D)/source/rtl/%,$(RTL_FILES)))
