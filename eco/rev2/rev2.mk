# ===========================================================================
# rev2.mk: register revision 2 as patches on a copy
# ===========================================================================
# The released RTL, testbench and model stay as they are. Revision 2 is a
# copy of them under REV2_OUT with the patches of eco/rev2 applied, and
# design_rev2.json names that copy.

REV2_OUT        ?= build/rev2
REV2_BENCH      ?= build/rev2_bench
REV2_STAMPS     := $(REV2_OUT)/stamps

REV2_PATCHES    := $(sort $(wildcard eco/rev2/*.patch))
REV2_RELEASED   := $(sort $(wildcard rtl/*.sv model/*.py)) tb/rmsc_tb.sv tb/models/sim_cells.sv tb/run_bench.sh

.PHONY: rev2-sources rev2-synth rev2-bench

rev2-sources: $(REV2_OUT)/sources.done

# ---------------------------------------------------------------- sources
# The stamp of the copy, beside the flow's stamps but in the copy's folder
$(REV2_STAMPS)/sources.hash: FORCE
	@mkdir -p $(REV2_STAMPS)
	@{ echo "$(REV2_PATCHES)"; sha256sum $(REV2_RELEASED) $(REV2_PATCHES) eco/rev2/rev2.mk; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# rev2_patch(patch, folder): a patch with paths from the project's root, or
# from the folder it changes. A patch that is there and does not apply fails.
define rev2_patch
	@if [ -f $(1) ]; then \
	    if patch -p1 -s -f --dry-run -d $(REV2_OUT) < $(1) > /dev/null; then \
	        patch -p1 -s -f --no-backup-if-mismatch -d $(REV2_OUT) < $(1); \
	    elif patch -p1 -s -f --dry-run -d $(REV2_OUT)/$(2) < $(1) > /dev/null; then \
	        patch -p1 -s -f --no-backup-if-mismatch -d $(REV2_OUT)/$(2) < $(1); \
	    else \
	        echo "$(1) does not apply to the released $(2)/"; exit 1; \
	    fi; \
	    echo "applied $(1)"; \
	fi
endef

# The bench script's copy reads design_rev2.json from the project's root.
$(REV2_OUT)/sources.done: $(REV2_STAMPS)/sources.hash
	@rm -f $@
	rm -rf $(REV2_OUT)/rtl $(REV2_OUT)/tb $(REV2_OUT)/model
	mkdir -p $(REV2_OUT)/rtl $(REV2_OUT)/tb/models $(REV2_OUT)/model
	cp rtl/*.sv $(REV2_OUT)/rtl/
	cp tb/rmsc_tb.sv tb/run_bench.sh $(REV2_OUT)/tb/
	cp tb/models/sim_cells.sv $(REV2_OUT)/tb/models/
	cp model/*.py $(REV2_OUT)/model/
	$(call rev2_patch,eco/rev2/rtl.patch,rtl)
	$(call rev2_patch,eco/rev2/model.patch,model)
	$(call rev2_patch,eco/rev2/tb.patch,tb)
	sed -i -e 's|root=$$(cd "$$(dirname "$$0")/.." && pwd)|root=$(CURDIR)|' \
	    -e 's|design\.json|design_rev2.json|g' $(REV2_OUT)/tb/run_bench.sh
	@grep -q '^root=$(CURDIR)$$' $(REV2_OUT)/tb/run_bench.sh || { echo "bench script root not replaced"; exit 1; }
	@touch $@

# ---------------------------------------------------------------- synthesis
# The project's own synthesis on the copy, in a flow folder of its own
rev2-synth: rev2-sources
	$(MAKE) synth BUILD=$(REV2_OUT)/flow RTL_DIR=$(REV2_OUT)/rtl

# ---------------------------------------------------------------- bench
# Every run of design_rev2.json, in Verilator and the second simulator
rev2-bench: rev2-sources
	BENCH_BUILD=$(REV2_BENCH) $(REV2_OUT)/tb/run_bench.sh
