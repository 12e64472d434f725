# ===========================================================================
# p4.mk: sources of the four-pass derivative
# ===========================================================================
# The derivative's RTL, testbench, model and vectors are a copy of register
# revision 2 under P4_OUT with the patches of p4/ applied on top. The
# released files and the revision 2 copy stay as they are.

P4_OUT          ?= build/p4
P4_BENCH        ?= build/p4_bench
P4_STAMPS       := $(P4_OUT)/stamps

P4_PATCHES      := $(sort $(wildcard p4/*.patch))
P4_CASE_SOURCES := tests/cases/generate.py tests/cases/casefile.py

.PHONY: p4-sources p4-bench

p4-sources: $(P4_OUT)/sources.done

# ---------------------------------------------------------------- sources
$(P4_STAMPS)/sources.hash: $(REV2_OUT)/sources.done FORCE
	@mkdir -p $(P4_STAMPS)
	@{ echo "$(P4_PATCHES)"; sha256sum $(REV2_STAMPS)/sources.hash $(P4_PATCHES) $(P4_CASE_SOURCES) p4/p4.mk; } \
	    | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# p4_patch(patch): a patch with paths from the project's root, applied to
# the copy. A patch that is there and does not apply fails.
define p4_patch
	@if [ -f $(1) ]; then \
	    patch -p1 -s -f --dry-run -d $(P4_OUT) < $(1) > /dev/null || { echo "$(1) does not apply"; exit 1; }; \
	    patch -p1 -s -f --no-backup-if-mismatch -d $(P4_OUT) < $(1); \
	    echo "applied $(1)"; \
	fi
endef

# The bench script's copy reads design_p4.json, and the vectors are made
# by the patched generator from the patched model.
$(P4_OUT)/sources.done: $(P4_STAMPS)/sources.hash
	@rm -f $@
	rm -rf $(P4_OUT)/rtl $(P4_OUT)/tb $(P4_OUT)/model $(P4_OUT)/tests
	mkdir -p $(P4_OUT)/tests/cases
	cp -r $(REV2_OUT)/rtl $(REV2_OUT)/tb $(REV2_OUT)/model $(P4_OUT)/
	cp $(P4_CASE_SOURCES) $(P4_OUT)/tests/cases/
	$(call p4_patch,p4/rtl.patch)
	$(call p4_patch,p4/model.patch)
	$(call p4_patch,p4/tb.patch)
	$(call p4_patch,p4/cases.patch)
	sed -i -e 's|design_rev2\.json|design_p4.json|g' $(P4_OUT)/tb/run_bench.sh
	@grep -q 'design_p4\.json' $(P4_OUT)/tb/run_bench.sh || { echo "bench script design file not replaced"; exit 1; }
	$(PYTHON) $(P4_OUT)/tests/cases/generate.py
	@touch $@

# ---------------------------------------------------------------- bench
# Every run of design_p4.json, in Verilator and the second simulator
p4-bench: p4-sources
	BENCH_BUILD=$(P4_BENCH) $(P4_OUT)/tb/run_bench.sh

# ---------------------------------------------------------------- levels
# The hardened pass in build/p4_pass, by its own make file
P4_PASS_MAKE = $(MAKE) --no-print-directory -f p4/pass.mk THREADS=$(THREADS) P4_OUT=$(P4_OUT)

.PHONY: p4-pass p4-pass-place

p4-pass-place: p4-sources
	+$(P4_PASS_MAKE) place picture

p4-pass: p4-sources
	+$(P4_PASS_MAKE) final views

# The four-pass top in build/p4_top, by its own make file, on the pass's
# views
P4_TOP_MAKE = $(MAKE) --no-print-directory -f p4/top.mk THREADS=$(THREADS) P4_OUT=$(P4_OUT)

.PHONY: p4-top-place p4-top p4-own-checks

p4-top-place: p4-pass
	+$(P4_TOP_MAKE) place picture

p4-top: p4-pass
	+$(P4_TOP_MAKE) final

# What sign-off does not judge at the hierarchy; the IR sum reads both
# levels' sign-off runs.
p4-own-checks: p4-top
	+$(P4_TOP_MAKE) own-checks
