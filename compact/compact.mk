# ===========================================================================
# compact.mk: the compact derivative, 1.0 GHz in a die of at most 80,000 um2
# ===========================================================================
# The derivative runs the base's flow in its own folder, with its own
# settings, floorplan stage and pin script, on a copy of the base's
# synthesized netlist. Everything after the floorplan is the base's flow.

COMPACT_OUT       ?= build/compact
COMPACT_FLOORPLAN := compact/floorplan.tcl compact/pins.tcl compact/pin_order.txt flow/macro_place.tcl \
                     flow/taps.tcl flow/pdn.tcl flow/m7_reserve.tcl flow/scan_swap.tcl
COMPACT_MAKE       = $(MAKE) --no-print-directory BUILD=$(COMPACT_OUT) SETTINGS=compact/settings.mk \
                     FLOORPLAN_RUN=compact/floorplan.tcl FLOORPLAN_TCL="$(COMPACT_FLOORPLAN)" \
                     SYNTH_FROM=$(BUILD)/1_synth.v

.PHONY: compact compact-place compact-cts compact-congestion compact-views congestion-map

# Placement and its picture, the stage that CI reaches
compact-place: $(BUILD)/1_synth.v
	+$(COMPACT_MAKE) place picture

compact-cts: $(BUILD)/1_synth.v
	+$(COMPACT_MAKE) cts

# The global route of the clocked database and its congestion maps, for
# judging an attempt before detailed routing
compact-congestion: $(BUILD)/1_synth.v
	+$(COMPACT_MAKE) congestion-map

congestion-map: $(BUILD)/5_cts.odb
	$(call run_stage,congestion,$(PICTURE_RUN) compact/congestion.tcl)
	@grep -E '^(M[0-9]|Total) ' $(LOGS)/congestion.log || true

# The routed layout, its GDS and timing
compact: $(BUILD)/1_synth.v
	+$(COMPACT_MAKE) final

compact-views: $(BUILD)/1_synth.v
	+$(COMPACT_MAKE) views-base

# ---------------------------------------------------------------- views
views: compact-views
