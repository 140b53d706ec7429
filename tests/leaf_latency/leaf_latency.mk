# ============================================================================
# leaf_latency.mk
# One-triangle leaf latency bench and its fault case
# ============================================================================

# Reads SIM, SIM_OPTIONS, SIM_DIR and run_check of tools/sim.mk and the RTL
# list of flow/flow.mk, so it is included after both.
LEAF_LATENCY_DIR   := $(SIM_DIR)/leaf_latency
LEAF_LATENCY_BENCH := tests/leaf_latency/leaf_latency_tb.sv
LEAF_LATENCY_LIMIT ?= 12
leaf_latency_run    = $(SIM) $(SIM_OPTIONS) --top leaf_latency_tb $(1) $(LEAF_LATENCY_BENCH) +limit=$(2)

.PHONY: leaf-latency leaf-latency-fault

# ----------------------------------------------------------------------------
# Latency of a lone one-triangle leaf
# ----------------------------------------------------------------------------
leaf-latency:
	$(call run_check,leaf-latency,$(LEAF_LATENCY_DIR)/leaf_latency.log,LEAF LATENCY PASS, \
	    $(call leaf_latency_run,$(RTL_FILES),$(LEAF_LATENCY_LIMIT)))
	@grep -h '^FIGURE' $(LEAF_LATENCY_DIR)/leaf_latency.log

# ----------------------------------------------------------------------------
# Fault case
# ----------------------------------------------------------------------------
# The bench first runs on the RTL for its figure, then on a copy of the RTL
# with one more register stage on the field path, with that figure as the
# limit. The copy must fail on the latency alone, one cycle over, so that
# the figure is known to follow the field path and the check to fire.
LEAF_FAULT_DIR   := $(LEAF_LATENCY_DIR)/fault_rtl
LEAF_FAULT_FILES  = $(addprefix $(LEAF_FAULT_DIR)/,$(notdir $(RTL_FILES)))
LEAF_FAULT_LOG   := $(LEAF_LATENCY_DIR)/fault.log
LEAF_CLEAN_LOG   := $(LEAF_LATENCY_DIR)/fault_reference.log

leaf-latency-fault:
	@rm -rf $(LEAF_FAULT_DIR)
	@mkdir -p $(LEAF_FAULT_DIR)
	@cp $(RTL_FILES) $(LEAF_FAULT_DIR)/
	@python3 tests/leaf_latency/delay_fields.py $(LEAF_FAULT_DIR) > $(LEAF_FAULT_LOG) 2>&1 || { \
	    cat $(LEAF_FAULT_LOG); echo "FAIL leaf-latency-fault: no field stage was added" | tee -a $(LEAF_FAULT_LOG); exit 1; }
	@cat $(LEAF_FAULT_LOG)
	@start=$$(date +%s); \
	$(call leaf_latency_run,$(RTL_FILES),1000) > $(LEAF_CLEAN_LOG) 2>&1; \
	clean=$$(sed -n 's/^FIGURE one_triangle_leaf_cycles \([0-9][0-9]*\)$$/\1/p' $(LEAF_CLEAN_LOG)); \
	if [ -z "$$clean" ] || ! grep -q '^LEAF LATENCY PASS' $(LEAF_CLEAN_LOG); then \
	    result="FAIL leaf-latency-fault: the bench gave no figure on the RTL, see $(LEAF_CLEAN_LOG)"; \
	else \
	    $(call leaf_latency_run,$(LEAF_FAULT_FILES),$$clean) >> $(LEAF_FAULT_LOG) 2>&1; \
	    grep -E '^(ERROR|FIGURE|LEAF LATENCY)' $(LEAF_FAULT_LOG) | tail -4; \
	    if grep -qx "LEAF LATENCY FAIL: 1 errors, first: summary: latency $$((clean + 1)) cycles, over the limit of $$clean" \
	       $(LEAF_FAULT_LOG); then \
	        result="PASS leaf-latency-fault: $$((clean + 1)) cycles with the extra stage failed the limit of $$clean"; \
	    else \
	        result="FAIL leaf-latency-fault: the extra stage did not fail the latency alone at $$((clean + 1)) cycles"; \
	    fi; \
	fi; \
	echo "$$result ($$(( $$(date +%s) - start )) s)" | tee -a $(LEAF_FAULT_LOG); \
	case "$$result" in PASS*) ;; *) exit 1 ;; esac
