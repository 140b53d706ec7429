# ============================================================================
# clock_leaves.mk
# Leaf table of the core_clk tree
# ============================================================================

# Reads PNR, CTS_DIR, FLOORPLAN_DIR and BUILD_DIR, so it is included after
# flow/flow.mk. LEAF_TABLES names further tables, as NAME=FILE, to print
# beside this one.
LEAVES_DB  ?= $(CTS_DIR)/cts.odb
LEAVES_DIR ?= $(BUILD_DIR)/clock_leaves
LEAF_TABLES ?=

.PHONY: clock-leaves

clock-leaves: $(LEAVES_DB)
	@mkdir -p $(LEAVES_DIR)
	@rm -f $(LEAVES_DIR)/clock_leaves.csv
	env INPUT_DB=$(LEAVES_DB) STAGE_DIR=$(LEAVES_DIR) OUTLINE_FILE=$(FLOORPLAN_DIR)/outline.tcl SDC_FILE=$(SDC_FUNC) \
	    $(PNR) flow/clock_leaves.tcl > $(LEAVES_DIR)/clock_leaves.log 2>&1 \
	    || { tail -20 $(LEAVES_DIR)/clock_leaves.log; exit 1; }
	python3 flow/compare_leaves.py this=$(LEAVES_DIR)/clock_leaves.csv $(LEAF_TABLES) | tee $(LEAVES_DIR)/clock_leaves.rpt
