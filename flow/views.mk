# ===========================================================================
# views.mk: hand-off views of the routed block
# ===========================================================================
# LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC and GDS.

.PHONY: views

views: $(BUILD)/views/rmsc.lef

$(BUILD)/views/rmsc.lef: $(BUILD)/6_final.odb $(BUILD)/6_final.gds flow/views.tcl | $(CORNER_FILES)
	@mkdir -p $(BUILD)/views
	$(call run_stage,views_slow,BACKEND_CORNERS=slow $(PNR_RUN) flow/views.tcl)
	$(call run_stage,views_fast,BACKEND_CORNERS=fast $(PNR_RUN) flow/views.tcl)
	cp $(BUILD)/6_final.v $(BUILD)/views/rmsc.v
	cp $(BUILD)/6_final.spef $(BUILD)/views/rmsc.spef
	cp $(BUILD)/6_final.gds $(BUILD)/views/rmsc.gds
	cp $(SDC_FUNC) $(BUILD)/views/rmsc_func.sdc
	cp constraints/rmsc_shift.sdc $(BUILD)/views/rmsc_shift.sdc
