# ============================================================================
# checks.mk
# Own checks of the final layout and the IR set-up
# ============================================================================

FINAL_DIR           ?= $(BUILD_DIR)/final
LAYOUT_DEF          ?= $(FINAL_DIR)/final.def
LAYOUT_FAULT_SOURCE ?= $(PLACE_DIR)/place.def
LAYOUT_FAULT_DIR    ?= $(BUILD_DIR)/layout_faults
CTS_LAYOUT_DEF      ?= $(CTS_DIR)/cts.def
MACRO_POWER_DIR     := $(BUILD_DIR)/macro_power
MACRO_POWER_LIBS    := $(foreach macro,$(MACROS),$(MACRO_POWER_DIR)/$(macro).lib)

.PHONY: check-layout check-layout-cts check-layout-fault macro-power-views feed-points

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
# The final layout is held to the floorplan, SLVT, scan and spare targets. A
# missing DEF stops make, so the check never passes without its layout.
check-layout: $(LAYOUT_DEF)
	$(call check_layout,$(LAYOUT_DEF),final)

# The same check after the clock tree, where the spare flops first hang on
# the tree and repair has first run on the placed spares
$(CTS_DIR)/cts.def: $(CTS_DIR)/cts.odb

check-layout-cts: $(CTS_LAYOUT_DEF)
	$(call check_layout,$(CTS_LAYOUT_DEF),cts)

# The check must fail a layout with every third LVT cell swapped to SLVT, a
# tenth of one chain moved into another, a reg_clk flop in a core chain, a
# chain that ends on a synchronizer's first stage, a cell of lane 1 in lane
# 0's tile, a spare moved by a few sites, a spare inverter resized, a spare
# input taken off its tie onto a functional net and a buffer put between a
# tie cell and a spare input, which tests/cases/layout_fault.tcl makes from
# a copy of the placed DEF.
# The tile check is a verdict only where the tiles hold their units.
TILE_REGIONS        := $(shell awk '$$1 == "set" && $$2 == "tile_regions" { print $$3 }' flow/settings.tcl)
LAYOUT_FAULT_CHECKS := slvt_share slvt_aim scan_clocks scan_balance scan_ends $(if $(filter 1,$(TILE_REGIONS)),tile_units) \
                       spares_fixed spares_masters spares_ties spares_rebuffered

check-layout-fault: $(LAYOUT_FAULT_SOURCE)
	@mkdir -p $(LAYOUT_FAULT_DIR)
	@env SOURCE_DEF=$< FAULT_DEF=$(LAYOUT_FAULT_DIR)/fault.def $(LAYOUT_TOOL) tests/cases/layout_fault.tcl \
	    > $(LAYOUT_FAULT_DIR)/fault.log 2>&1 || { tail -20 $(LAYOUT_FAULT_DIR)/fault.log; exit 1; }
	@grep "^fault:" $(LAYOUT_FAULT_DIR)/fault.log
	@if $(call check_layout,$(LAYOUT_FAULT_DIR)/fault.def,final) > $(LAYOUT_FAULT_DIR)/check.log 2>&1; then \
	    echo "check-layout-fault: the check passed a faulty layout"; exit 1; \
	fi
	@grep FAIL $(LAYOUT_FAULT_DIR)/check.log
	@for check in $(LAYOUT_FAULT_CHECKS); do \
	    grep -q "^FAIL $$check:" $(LAYOUT_FAULT_DIR)/check.log || { echo "check-layout-fault: no failure of $$check"; exit 1; }; \
	done
	@echo "check-layout-fault: the check failed as it must"

# ----------------------------------------------------------------------------
# Macro views for the power run
# ----------------------------------------------------------------------------
# Sign-off reads these copies for every check that reads a macro's Liberty,
# so they are made ahead of any sign-off run on a layout.
$(MACRO_POWER_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/macro_power.tcl
	@mkdir -p $(@D)
	tclsh flow/macro_power.tcl $< $@

macro-power-views: $(MACRO_POWER_LIBS)

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# Writes the feed points from the floorplan's grid. The sign-off
# configuration holds a copy of the file, which is renewed by hand when the
# grid or the assumed M8 straps change.
feed-points: $(FLOORPLAN_DIR)/floorplan.def
	env GRID_DEF=$< FEED_POINTS=$(BUILD_DIR)/feed_points.toml $(LAYOUT_TOOL) flow/feed_points.tcl \
	    > $(BUILD_DIR)/feed_points.log 2>&1 || { tail -20 $(BUILD_DIR)/feed_points.log; exit 1; }
	@grep "^feed_points:" $(BUILD_DIR)/feed_points.log
	@echo "feed-points: $(BUILD_DIR)/feed_points.toml"
