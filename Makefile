# ===========================================================================
# Makefile: rmsc implementation flow from RTL to GDS
# ===========================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := place

# One thread count for every tool, so that runs repeat exactly.
THREADS       ?= 8
BUILD         ?= build/flow
RTL_DIR       ?= rtl
SDC_FUNC      ?= constraints/rmsc_func.sdc

# A derivative reads its own settings file, which includes the base's.
SETTINGS      ?= flow/settings.mk
include $(SETTINGS)
include tools/tools.mk

REPORTS       := $(BUILD)/reports
LOGS          := $(BUILD)/logs
STAMPS        := $(BUILD)/stamps
LIB_DIR       := $(BUILD)/lib

RTL_FILES     := $(RTL_DIR)/rmsc_pkg.sv $(filter-out $(RTL_DIR)/rmsc_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SYNTH_LIBS    := $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(LVT_LIBS) $(SLVT_LIBS) $(DRIVER_LIBS)))
MACRO_LIBS    := $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACRO_LIB_NAMES)))
LIBERTY_FILES := $(SYNTH_LIBS) $(MACRO_LIBS)

export FLOW_OUT      = $(BUILD)
export FLOW_REPORTS  = $(REPORTS)
export FLOW_THREADS  = $(THREADS)
export SDC_HELPER_DIR = /opt/signoff
export RTL_FILES SDC_FUNC SYNTH_LIBS MACRO_LIBS LIBERTY_FILES

# Scripts that each stage reads, beside its own.
COMMON        := flow/load.tcl flow/checks.tcl flow/timing.tcl flow/constraints.tcl \
                 $(sort flow/settings.mk $(SETTINGS)) tools/tools.mk tools/pnr_hooks.tcl
FLOORPLAN_RUN ?= flow/floorplan.tcl
FLOORPLAN_TCL ?= flow/floorplan.tcl flow/macro_place.tcl flow/pins.tcl flow/taps.tcl \
                 flow/pdn.tcl flow/m7_reserve.tcl flow/scan_swap.tcl

comma         := ,
empty         :=
space         := $(empty) $(empty)

.PHONY: synth floorplan place_global place picture equivalence checks ci-flow bench ci signoff clean FORCE

synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_floorplan.odb
place_global: $(BUILD)/3_global_place.odb
place:        $(BUILD)/4_place.odb
picture:      $(REPORTS)/placed_die.png
equivalence:  $(BUILD)/equivalence/passed
checks:       $(BUILD)/checks.passed
ci-flow:      synth floorplan place_global checks equivalence

# ---------------------------------------------------------------- stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when it
# changes, so a stage reruns only when the content of its inputs changed.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(2)"; sha256sum $(3); } | sha256sum > $(STAMPS)/$(1).new
	@cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).hash && rm $(STAMPS)/$(1).new || mv $(STAMPS)/$(1).new $(STAMPS)/$(1).hash
endef

# A stage's tool run, logged, with its wall time added to the run times.
define run_stage
	@mkdir -p $(REPORTS) $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); $(2) 2>&1 | tee $(LOGS)/$(1).log > /dev/null || { tail -20 $(LOGS)/$(1).log; echo "== $(1) failed, see $(LOGS)/$(1).log"; exit 1; }; \
	    echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(REPORTS)/run_times.txt
endef

$(STAMPS)/synth.hash: FORCE
	$(call stamp,synth,$(THREADS),$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/settings.mk tools/tools.mk)

$(STAMPS)/floorplan.hash: $(BUILD)/1_synth.v FORCE
	$(call stamp,floorplan,$(THREADS),$< $(SDC_FUNC) $(COMMON) $(FLOORPLAN_TCL))

$(STAMPS)/place_global.hash: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,place_global,$(THREADS),$< $(SDC_FUNC) $(COMMON) flow/global_place.tcl flow/scan_stitch.tcl)

$(STAMPS)/place.hash: $(BUILD)/3_global_place.odb FORCE
	$(call stamp,place,$(THREADS),$< $(SDC_FUNC) $(COMMON) flow/detail_place.tcl)

$(STAMPS)/checks.hash: $(BUILD)/3_global_place.odb FORCE
	$(call stamp,checks,$(THREADS),$< $(SDC_FUNC) $(COMMON) flow/check_layout.tcl)

$(STAMPS)/picture.hash: $(BUILD)/4_place.def FORCE
	$(call stamp,picture,,$< flow/picture.tcl)

$(STAMPS)/equivalence.hash: $(BUILD)/3_global_place.v FORCE
	$(call stamp,equivalence,$(THREADS),$< $(RTL_FILES) $(EQUIVALENCE_FILES) flow/strip_port.py tools/tools.mk)

# ---------------------------------------------------------------- libraries
# Run-time copies of the slow-corner views, unpacked where the kit packs them.
$(LIB_DIR)/%.lib:
	@mkdir -p $(LIB_DIR)
	@if [ -f $(KIT_LIB_DIR)/$*.lib.gz ]; then gunzip -c $(KIT_LIB_DIR)/$*.lib.gz > $@; else cp $(KIT_LIB_DIR)/$*.lib $@; fi

# ---------------------------------------------------------------- stages
# A derivative that keeps the base's netlist takes a copy of it, with the
# synthesis stages that the equivalence proof reads.
ifeq ($(SYNTH_FROM),)
$(BUILD)/1_synth.v: $(STAMPS)/synth.hash | $(LIBERTY_FILES)
	$(call run_stage,synth,$(SYNTH_RUN))
	@cat $(REPORTS)/synth_counts.txt
else
$(BUILD)/1_synth.v: $(SYNTH_FROM)
	@mkdir -p $(REPORTS)
	rm -rf $(BUILD)/synth_stages
	cp -r $(dir $(SYNTH_FROM))synth_stages $(BUILD)/synth_stages
	cp $(SYNTH_FROM:.v=.registers.tsv) $(BUILD)/1_synth.registers.tsv
	cp $(dir $(SYNTH_FROM))reports/synth_counts.txt $(REPORTS)/synth_counts.txt
	cp $(SYNTH_FROM) $@
endif

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash | $(LIBERTY_FILES)
	$(call run_stage,floorplan,$(PNR_SDC_ENV) $(PNR_RUN) $(FLOORPLAN_RUN))

$(BUILD)/3_global_place.odb $(BUILD)/3_global_place.v &: $(STAMPS)/place_global.hash | $(LIBERTY_FILES)
	$(call run_stage,place_global,$(PNR_SDC_ENV) $(PNR_RUN) flow/global_place.tcl)

$(BUILD)/4_place.odb $(BUILD)/4_place.def &: $(STAMPS)/place.hash | $(LIBERTY_FILES)
	$(call run_stage,place,$(PNR_SDC_ENV) $(PNR_RUN) flow/detail_place.tcl)

$(BUILD)/checks.passed: $(STAMPS)/checks.hash | $(LIBERTY_FILES)
	$(call run_stage,checks,$(PNR_SDC_ENV) $(PNR_RUN) flow/check_layout.tcl)
	@touch $@

$(REPORTS)/placed_die.png: $(STAMPS)/picture.hash
	$(call run_stage,picture,$(PICTURE_RUN) flow/picture.tcl)

# ---------------------------------------------------------------- equivalence
include tools/equivalence.mk

# ---------------------------------------------------------------- back end
include flow/backend.mk
include eco/eco.mk
include eco/rev2/rev2.mk
include p4/p4.mk
include tools/eco_equivalence.mk
include tools/metal_equivalence.mk
include flow/views.mk
include grade/grade.mk
include tools/grade_equivalence.mk
include compact/compact.mk
include spare/spare.mk
include metal/metal.mk

# ---------------------------------------------------------------- own checks
# make own-checks judges one released revision, chosen by OWN_FLOW and the
# other variables of flow/own_checks.mk. make own-checks OWN_LEVEL=rmsc_p4
# runs the checks of the four-pass derivative's hierarchy instead, as make
# p4-own-checks does.
OWN_LEVEL     ?= rmsc
ifeq ($(OWN_LEVEL),rmsc_p4)
include tools/sim.mk
.PHONY: own-checks
own-checks: p4-own-checks
else ifeq ($(OWN_LEVEL),rmsc)
OWN_FLOW      = $(BUILD)
include flow/own_checks.mk
else
$(error OWN_LEVEL is rmsc or rmsc_p4, not $(OWN_LEVEL))
endif

# ---------------------------------------------------------------- continuous integration
# The sign-off groups that need only the sources (coverage among them, held
# from RTL freeze on), the model and check tests,
# the flow through global placement with its equivalence proof, then the
# early sign-off and the floorplan targets on the legalized placement.
CI_OUT        ?= build/ci
PLACED_DEF    := $(BUILD)/4_place.def

# Every bench run in Verilator and in the second simulator
bench:
	BENCH_BUILD=build/bench tb/run_bench.sh

# The source-only checks of register revision 2 and of the four-pass
# derivative run beside the flow steps. The derivative's pass is laid out
# to its views, which its top's placement reads, and both levels' placed
# layouts get the early sign-off.
P4_PASS_OUT   ?= build/p4_pass
P4_TOP_OUT    ?= build/p4_top

ci: rev2-sources p4-sources
	@mkdir -p $(CI_OUT)
	status=0; \
	    signoff run signoff/rmsc_metal.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_rev2 \
	        > $(CI_OUT)/function_rev2.log 2>&1 & rev2=$$!; \
	    { signoff run signoff/rmsc_p4.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_p4 \
	        && signoff run signoff/rmsc_p4_pass.toml --only lock,design,bench,coverage,mutants \
	        --out $(CI_OUT)/function_p4_pass; } > $(CI_OUT)/function_p4.log 2>&1 & p4=$$!; \
	    $(MAKE) ci-flow place bench compact-place || status=1; \
	    signoff run signoff/rmsc.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function || status=1; \
	    python3 -m pytest -q tests/model tests/checks || status=1; \
	    signoff run signoff/rmsc.toml --early $(PLACED_DEF) --out $(CI_OUT)/early || status=1; \
	    python3 scripts/check_targets.py $(PLACED_DEF) --settings flow/settings.mk || status=1; \
	    signoff run signoff/rmsc_compact.toml --early $(COMPACT_OUT)/4_place.def --out $(CI_OUT)/compact_early || status=1; \
	    python3 scripts/check_targets.py $(COMPACT_OUT)/4_place.def --settings compact/settings.mk || status=1; \
	    $(MAKE) p4-top-place || status=1; \
	    signoff run signoff/rmsc_p4_pass.toml --early $(P4_PASS_OUT)/4_place.def --out $(CI_OUT)/p4_pass_early || status=1; \
	    signoff run signoff/rmsc_p4.toml --early $(P4_TOP_OUT)/4_place.def --out $(CI_OUT)/p4_early || status=1; \
	    wait $$rev2 || status=1; \
	    echo "Register revision 2, source-only checks:"; tail -12 $(CI_OUT)/function_rev2.log; \
	    wait $$p4 || status=1; \
	    echo "Four-pass derivative, source-only checks:"; grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' $(CI_OUT)/function_p4.log; \
	    exit $$status

# ---------------------------------------------------------------- sign-off
# Every level of the six released revisions and of the four-pass derivative
# to GDS, with the views, the own checks of each and the whole sign-offs.
# Their failures are the next work, so every step runs even when one before
# it fails. A whole sign-off peaks at about 25 GB, so sign-offs run one after
# another, and the own checks of the released revisions run beside them.
# The derivative's own checks read its sign-off runs, so they come after.
# make signoff signs off all eight levels whole. make release-inputs
# records the released inputs of a release, and make signoff-released
# signs off the derivative alone and shows that the six revisions' inputs
# and routed DEFs equal those of the release named below, which stand on
# its sign-offs.
SIGNOFF_OUT         ?= build/signoff/full
SIGNOFF_ECO_OUT     ?= build/signoff/eco
SIGNOFF_GRADE_OUT   ?= build/signoff/grade
SIGNOFF_COMPACT_OUT ?= build/signoff/compact_full
SIGNOFF_SPARE_OUT   ?= build/signoff/spare
SIGNOFF_METAL_OUT   ?= build/signoff/metal
SIGNOFF_LOGS        ?= build/signoff/logs
RELEASE_COMMIT      := bd0c52c
RELEASE_NAME        := release 1.6
RELEASE_SUMS        := runs/release_1.6.sha256
RELEASE_INPUTS      := runs/release_1.6_inputs.sha256

# Every file that the six released revisions are built and judged from
RELEASED_PATHS      := rtl tb tests/cases tests/own tests/mutants design.json design_rev2.json constraints flow \
                       eco grade compact spare metal \
                       'tools/*.mk' 'tools/*.tcl' 'tools/*.yaml' model scripts \
                       signoff/rmsc.toml signoff/rmsc_eco.toml signoff/rmsc_1100.toml \
                       signoff/rmsc_compact.toml signoff/rmsc_spare.toml signoff/rmsc_metal.toml \
                       signoff/rmsc.limits.toml signoff/rmsc_compact.limits.toml

OWN_ECO     = OWN_FLOW=$(ECO_OUT) OWN_PERIOD=$(ECO_PERIOD_PS) OWN_OUT=build/own_checks_eco \
              OWN_REPORT=$(ECO_OUT)/reports/own_checks.txt
OWN_GRADE   = OWN_FLOW=$(GRADE_OUT) OWN_PERIOD=$(GRADE_PERIOD_PS) OWN_OUT=build/own_checks_grade \
              OWN_REPORT=$(GRADE_OUT)/reports/own_checks.txt
OWN_COMPACT = OWN_FLOW=$(COMPACT_OUT) OWN_PERIOD=1000 OWN_OUT=build/own_checks_compact \
              OWN_REPORT=$(COMPACT_OUT)/reports/own_checks.txt OWN_PIN_ORDER=compact/pin_order.txt \
              OWN_FLOORPLAN_PCT=67
OWN_SPARE   = OWN_FLOW=$(SPARE_OUT) OWN_PERIOD=$(ECO_PERIOD_PS) OWN_OUT=build/own_checks_spare \
              OWN_REPORT=$(SPARE_OUT)/reports/own_checks.txt
OWN_METAL   = OWN_FLOW=$(METAL_OUT) OWN_PERIOD=$(ECO_PERIOD_PS) OWN_OUT=build/own_checks_metal \
              OWN_REPORT=$(METAL_OUT)/reports/own_checks.txt \
              OWN_RTL_REPLACE="$(addprefix $(REV2_OUT)/rtl/,rmsc_pkg.sv rmsc_regfile.sv rmsc_input_stage.sv)"

# The own checks of the released revisions run in two streams beside the
# sign-offs, each logged apart
define own_checks_all
( own=0; \
	      ( first=0; $(MAKE) own-checks || first=1; $(MAKE) own-checks $(OWN_ECO) || first=1; \
	        $(MAKE) own-checks $(OWN_GRADE) || first=1; exit $$first ) \
	          > $(SIGNOFF_LOGS)/own_checks_1.txt 2>&1 & first=$$!; \
	      ( second=0; $(MAKE) own-checks $(OWN_COMPACT) || second=1; $(MAKE) own-checks $(OWN_SPARE) || second=1; \
	        $(MAKE) own-checks $(OWN_METAL) || second=1; exit $$second ) \
	          > $(SIGNOFF_LOGS)/own_checks_2.txt 2>&1 || own=1; \
	      wait $$first || own=1; \
	      cat $(SIGNOFF_LOGS)/own_checks_1.txt $(SIGNOFF_LOGS)/own_checks_2.txt; \
	      exit $$own ) > $(SIGNOFF_LOGS)/own_checks.txt 2>&1
endef

# The derivative's pass and then its top, each whole and in the default
# folder, where the top's levels check finds the pass's run; then the
# derivative's own checks, which read both runs. $(1) holds further flags
# of the sign-off runs.
define signoff_p4
signoff run signoff/rmsc_p4_pass.toml $(1) || status=1; \
	    signoff run signoff/rmsc_p4.toml $(1) || status=1; \
	    $(MAKE) --no-print-directory -f p4/top.mk THREADS=$(THREADS) own-checks || status=1
endef

define release_compare
echo "Released inputs against $(RELEASE_NAME):"; \
	    grep -v '^#' $(RELEASE_INPUTS) | sha256sum --quiet --strict -c - && \
	        echo "$$(grep -vc '^#' $(RELEASE_INPUTS)) files equal" || status=1; \
	    echo "Routed DEFs of the six released revisions against $(RELEASE_NAME):"; \
	    grep -v '/p4_' $(RELEASE_SUMS) | sha256sum --strict -c - || status=1; \
	    echo "Routed DEFs of the four-pass derivative:"; \
	    sha256sum $(P4_PASS_OUT)/6_final.def $(P4_TOP_OUT)/6_final.def
endef

# make signoff applies the sign-off's release bars, under which an open
# item fails: signoff/pending must then be empty.
RELEASE_FLAGS       ?= --release

.PHONY: signoff signoff-all signoff-released release-inputs

signoff: final eco grade compact spare metal views p4-top
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	    $(own_checks_all) & own_checks=$$!; \
	    signoff run $(RELEASE_FLAGS) signoff/rmsc.toml --out $(SIGNOFF_OUT) || status=1; \
	    signoff run $(RELEASE_FLAGS) signoff/rmsc_eco.toml --out $(SIGNOFF_ECO_OUT) || status=1; \
	    signoff run $(RELEASE_FLAGS) signoff/rmsc_1100.toml --out $(SIGNOFF_GRADE_OUT) || status=1; \
	    signoff run $(RELEASE_FLAGS) signoff/rmsc_compact.toml --out $(SIGNOFF_COMPACT_OUT) || status=1; \
	    signoff run $(RELEASE_FLAGS) signoff/rmsc_spare.toml --out $(SIGNOFF_SPARE_OUT) || status=1; \
	    signoff run $(RELEASE_FLAGS) signoff/rmsc_metal.toml --out $(SIGNOFF_METAL_OUT) || status=1; \
	    $(call signoff_p4,$(RELEASE_FLAGS)); \
	    wait $$own_checks || status=1; \
	    cat $(SIGNOFF_LOGS)/own_checks.txt; \
	    exit $$status

signoff-all: signoff

signoff-released: final eco grade compact spare metal views p4-top
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	    $(own_checks_all) & own_checks=$$!; \
	    $(call signoff_p4,); \
	    wait $$own_checks || status=1; \
	    cat $(SIGNOFF_LOGS)/own_checks.txt; \
	    $(release_compare); \
	    exit $$status

# Checksums of the released inputs as the last release holds them, read
# from the repository's history
release-inputs:
	@{ echo "# generated by make release-inputs from commit $(RELEASE_COMMIT) ($(RELEASE_NAME))"; \
	   git ls-tree -r --name-only $(RELEASE_COMMIT) -- $(RELEASED_PATHS) | \
	   while read -r file; do \
	       echo "$$(git show $(RELEASE_COMMIT):$$file | sha256sum | cut -d' ' -f1)  $$file"; done; } > $(RELEASE_INPUTS)
	@grep -vc '^#' $(RELEASE_INPUTS)

clean:
	rm -rf $(BUILD)

FORCE:

# ---------------------------------------------------------------- mutant proofs
include tools/mutants.mk
