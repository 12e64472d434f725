# ===========================================================================
# own_checks.mk: project checks beside sign-off on the built layout
# ===========================================================================

include tools/sim.mk

OWN_FLOW    ?= build/flow
OWN_OUT     ?= build/own_checks
OWN_REPORT  ?= $(OWN_FLOW)/reports/own_checks.txt
OWN_PYTHON  ?= python3

# clk period of the revision in ps, empty for the constraints' own
OWN_PERIOD  ?=

# Released pin order table that a derivative keeps (compact/pin_order.txt),
# empty for the revisions that set the order themselves
OWN_PIN_ORDER ?=

# RTL files of a revision that stand in for the released ones
OWN_RTL_REPLACE ?=

# Utilization that the revision's floorplan starts at, for the report
OWN_FLOORPLAN_PCT ?=

.PHONY: own-checks

# A script prints one RESULT line per figure it judges. A run that ends
# without one, or with an exit code that its lines do not explain, is
# entered as FAIL, so that a crash never reads as a pass.
define own_check
	@echo "== $(1)"
	@start=$$(date +%s); \
	  $(2) > $(OWN_OUT)/$(1).log 2>&1; status=$$?; \
	  grep '^RESULT ' $(OWN_OUT)/$(1).log > $(OWN_OUT)/$(1).result; \
	  if [ ! -s $(OWN_OUT)/$(1).result ] || { [ $$status -ne 0 ] && ! grep -q ' FAIL$$' $(OWN_OUT)/$(1).result; }; then \
	    echo "RESULT $(1) exit=$$status - FAIL" >> $(OWN_OUT)/$(1).result; \
	  fi; \
	  awk '{ printf "%-28s %-30s %-6s %s\n", $$2, $$3, $$4, $$5 }' $(OWN_OUT)/$(1).result | tee -a $(OWN_REPORT).new; \
	  echo "   $$(( $$(date +%s) - start )) s, log in $(OWN_OUT)/$(1).log"
endef

own-checks:
	@mkdir -p $(OWN_OUT) $(dir $(OWN_REPORT))
	@rm -f $(OWN_REPORT).new
	$(call own_check,scan_shift,$(OWN_PYTHON) scripts/scan_shift.py $(OWN_FLOW)/6_final.v \
	    --chains $(OWN_FLOW)/reports/scan_chains.txt --spares spare_ --out $(OWN_OUT)/scan_shift)
	$(call own_check,reset_unknowns,$(OWN_PYTHON) scripts/reset_unknowns.py rtl \
	    $(OWN_FLOW)/1_synth.v $(OWN_FLOW)/6_final.v $(addprefix --replace ,$(OWN_RTL_REPLACE)) --out $(OWN_OUT)/reset)
	$(call own_check,slvt_share,$(OWN_PYTHON) scripts/slvt_share.py $(OWN_FLOW)/6_final.def)
	$(call own_check,utilization,$(OWN_PYTHON) scripts/utilization.py $(OWN_FLOW)/4_place.def \
	    $(OWN_FLOW)/6_final.def $(OWN_FLOORPLAN_PCT:%=--floorplan-pct %))
	$(call own_check,clock_spread,$(OWN_PYTHON) scripts/clock_spread.py $(OWN_FLOW)/reports/final_clocks.txt)
	$(call own_check,m7_free,$(OWN_PYTHON) scripts/m7_free.py $(OWN_FLOW)/6_final.def)
	$(if $(OWN_PIN_ORDER),$(call own_check,pin_order,$(OWN_PYTHON) scripts/pin_order_check.py \
	    $(OWN_FLOW)/6_final.def $(OWN_PIN_ORDER)))
	$(call own_check,views_lef,$(OWN_PYTHON) scripts/lef_check.py $(OWN_FLOW)/views/rmsc.lef $(OWN_FLOW)/6_final.def)
	$(call own_check,views_sdc,$(OWN_PYTHON) scripts/sdc_read_check.py \
	    $(foreach mode,func shift,$(foreach corner,slow typical fast,$(OWN_FLOW)/views/rmsc_$(mode)_$(corner).sdc)) \
	    --netlist $(OWN_FLOW)/views/rmsc.v --spef $(OWN_FLOW)/views/rmsc.spef --reports $(OWN_FLOW)/reports \
	    --work $(OWN_OUT)/views_sdc $(OWN_PERIOD:%=--period-ps %) --spares spare_ \
	    --liberty slow "$(LIBERTY_FILES)" --liberty typical "$(TYPICAL_LIBERTY_FILES)" --liberty fast "$(FAST_LIBERTY_FILES)")
	$(call own_check,views_liberty,$(OWN_PYTHON) scripts/liberty_check.py $(OWN_FLOW)/views \
	    --netlist $(OWN_FLOW)/views/rmsc.v --spef $(OWN_FLOW)/views/rmsc.spef \
	    --work $(OWN_OUT)/views_liberty $(OWN_PERIOD:%=--period-ps %) \
	    --liberty slow "$(LIBERTY_FILES)" --liberty typical "$(TYPICAL_LIBERTY_FILES)" \
	    --liberty fast "$(FAST_LIBERTY_FILES)")
	@mv $(OWN_REPORT).new $(OWN_REPORT)
	@echo "Own checks: $(OWN_REPORT)"
	@! grep -q ' FAIL$$' $(OWN_REPORT)
