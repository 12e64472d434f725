# ===========================================================================
# views.mk: hand-off views of the routed block, both revisions
# ===========================================================================
# GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC of each mode
# and corner. The base revision is the layout in $(BUILD). The 1.0 GHz
# revision is the ECO layout in $(ECO_OUT), made by another rule, and its
# constraints are read with the clk period of $(ECO_PERIOD_PS) ps.

ECO_OUT       ?= build/eco
export VIEW_HOOKS = tools/view_hooks.tcl
VIEW_CORNERS  := slow typical fast
VIEW_MODES    := func shift

# The hand-off SDC is written by the sign-off's timer, OpenSTA, one mode
# and corner a session, so that it takes the reference registers that a
# session reading it takes (flow/handoff_sdc.tcl). The six sessions of a
# revision run side by side, one thread each, about 1.3 GB each.
STA_RUN       := sta -no_splash -threads 1 -exit

define handoff_steps
	@mkdir -p $(1)/logs $(1)/reports
	@echo "== handoff_sdc"
	@start=$$(date +%s); rm -f $(1)/logs/handoff_sdc_*.failed; \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),{ $(handoff_env) HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) $(STA_RUN) flow/handoff_sdc.tcl > $(1)/logs/handoff_sdc_$(mode)_$(corner).log 2>&1 || touch $(1)/logs/handoff_sdc_$(mode)_$(corner).failed; } & )) \
	  wait; \
	  for failed in $(1)/logs/handoff_sdc_*.failed; do \
	    [ -e "$$failed" ] || continue; log=$${failed%.failed}.log; tail -20 $$log; \
	    echo "== $$(basename $${failed%.failed}) failed, see $$log"; status=1; \
	  done; [ -z "$$status" ] || exit 1; \
	  echo "handoff_sdc $$(( $$(date +%s) - start )) s" | tee -a $(1)/reports/run_times.txt
endef

.PHONY: views views-base views-eco

views:      views-base views-eco
views-base: $(BUILD)/views/rmsc.lef
views-eco:  $(ECO_OUT)/views/rmsc.lef

# A step of one revision, logged beside its layout.
define view_step
	@mkdir -p $(1)/logs $(1)/reports
	@echo "== $(2)"
	@start=$$(date +%s); $(3) > $(1)/logs/$(2).log 2>&1 || { tail -20 $(1)/logs/$(2).log; \
	    echo "== $(2) failed, see $(1)/logs/$(2).log"; exit 1; }; \
	    echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(1)/reports/run_times.txt
endef

# ---------------------------------------------------------------- one revision
# $(1) layout folder, $(2) clk period in ps, empty for the constraints' own.
# The SDC come first, because each Liberty view is made under its corner's.
define view_rules
$(1)/views/rmsc.lef: handoff_env = FLOW_OUT=$(1) VIEWS_OUT=$(1)/views $(if $(2),RMSC_CLK_PERIOD_PS=$(2))
$(1)/views/rmsc.lef: views_env = FLOW_OUT=$(1) VIEWS_OUT=$(1)/views VIEWS_WORK=$(1)/views_work
$(1)/views/rmsc.lef: $(1)/6_final.odb $(1)/6_final.def $(1)/6_final.v $(1)/6_final.spef $(1)/6_final.gds \
        constraints/rmsc_func.sdc constraints/rmsc_shift.sdc flow/handoff_sdc.tcl flow/views.tcl \
        flow/abstract_m7.py scripts/m7_free.py flow/corners.tcl $(VIEW_HOOKS) | $(CORNER_FILES)
	rm -rf $(1)/views $(1)/views_work
	mkdir -p $(1)/views $(1)/views_work
	$$(call handoff_steps,$(1))
	$$(call view_step,$(1),views_slow,$$(views_env) BACKEND_CORNERS=slow $$(PNR_RUN) flow/views.tcl)
	$$(call view_step,$(1),views_typical,$$(views_env) BACKEND_CORNERS=typical $$(PNR_RUN) flow/views.tcl)
	$$(call view_step,$(1),views_fast,$$(views_env) BACKEND_CORNERS=fast $$(PNR_RUN) flow/views.tcl)
	$(PYTHON) flow/abstract_m7.py $(1)/views_work/rmsc_bloated.lef $(1)/6_final.def $(1)/views/rmsc.lef.new
	cp $(1)/6_final.v $(1)/views/rmsc.v
	cp $(1)/6_final.spef $(1)/views/rmsc.spef
	cp $(1)/6_final.gds $(1)/views/rmsc.gds
	mv $(1)/views/rmsc.lef.new $(1)/views/rmsc.lef
endef

$(eval $(call view_rules,$(BUILD),))
$(eval $(call view_rules,$(ECO_OUT),$(ECO_PERIOD_PS)))
