# ============================================================================
# hold_buffers.mk
# Hold buffers by class, and the fault case
# ============================================================================

# Reads PNR, FINAL_DIR, PLACE_DIR and BUILD_DIR, so it is included after
# flow/flow.mk.
HOLD_DB       ?= $(FINAL_DIR)/final.odb
HOLD_DIR      ?= $(BUILD_DIR)/hold_buffers
HOLD_FAULT_DB ?= $(PLACE_DIR)/place.odb

.PHONY: hold-buffers hold-buffers-fault

hold-buffers: $(HOLD_DB)
	@mkdir -p $(HOLD_DIR)
	@rm -f $(HOLD_DIR)/hold_buffers.rpt
	env INPUT_DB=$(HOLD_DB) STAGE_DIR=$(HOLD_DIR) $(PNR) flow/hold_buffers.tcl > $(HOLD_DIR)/hold_buffers.log 2>&1 \
	    || { tail -20 $(HOLD_DIR)/hold_buffers.log; exit 1; }
	@cat $(HOLD_DIR)/hold_buffers.rpt

# The placed database has no hold buffers yet, so the count must fail there
# and say why.
hold-buffers-fault: $(HOLD_FAULT_DB)
	@mkdir -p $(HOLD_DIR)/fault
	@if env INPUT_DB=$(HOLD_FAULT_DB) STAGE_DIR=$(HOLD_DIR)/fault $(PNR) flow/hold_buffers.tcl \
	        > $(HOLD_DIR)/fault.log 2>&1; then \
	    echo "FAIL hold-buffers-fault: the count passed a database without hold buffers"; exit 1; \
	fi
	@if grep -q "hold_buffers: no hold buffers" $(HOLD_DIR)/fault.log; then \
	    echo "PASS hold-buffers-fault: the count failed as it must"; \
	    grep "hold_buffers: no hold buffers" $(HOLD_DIR)/fault.log; \
	else \
	    tail -20 $(HOLD_DIR)/fault.log; \
	    echo "FAIL hold-buffers-fault: the count failed without its message"; exit 1; \
	fi
