# ============================================================================
# collapse_fault.mk
# Gate check fault case of a silent collapse unit
# ============================================================================

# Reads GATE_IDLE_DIR and gate_idle_run of tests/gate_idle/gate_idle.mk, so
# it is included after that file.
.PHONY: gate-idle-collapse-fault

# A copy of the RTL whose collapse unit holds busy at 0 must fail on the
# collapse watch alone. The lane's occupancy keeps every gate open as before,
# so no gate may fail.
COLLAPSE_FAULT_DIR := $(GATE_IDLE_DIR)/collapse_fault_rtl
COLLAPSE_FAULT_LOG := $(GATE_IDLE_DIR)/collapse_fault.log

gate-idle-collapse-fault:
	@rm -rf $(COLLAPSE_FAULT_DIR)
	@mkdir -p $(COLLAPSE_FAULT_DIR)
	@cp $(RTL_FILES) $(COLLAPSE_FAULT_DIR)/
	@sed -i 's/^\( *assign busy *= *\)state != IDLE ||.*;$$/\11'"'"'b0;/' $(COLLAPSE_FAULT_DIR)/collapse.sv
	@if [ "$$(diff rtl/collapse.sv $(COLLAPSE_FAULT_DIR)/collapse.sv | grep -c '^>')" != 1 ]; then \
	    echo "FAIL gate-idle-collapse-fault: collapse's busy was not found once" | tee $(COLLAPSE_FAULT_LOG); exit 1; \
	fi
	@start=$$(date +%s); \
	$(call gate_idle_run,$(addprefix $(COLLAPSE_FAULT_DIR)/,$(notdir $(RTL_FILES)))) > $(COLLAPSE_FAULT_LOG) 2>&1; \
	status=$$?; \
	grep -E '^(ERROR|GATE IDLE)' $(COLLAPSE_FAULT_LOG) | head -3; \
	if [ $$status -ne 0 ] && grep -q '^GATE IDLE FAIL' $(COLLAPSE_FAULT_LOG) && \
	   grep -q 'lane [0-9]* collapse not busy while it holds a treelet' $(COLLAPSE_FAULT_LOG) && \
	   ! grep -q 'gate open' $(COLLAPSE_FAULT_LOG); then \
	    result="PASS gate-idle-collapse-fault: the check failed on collapse's busy held at 0"; \
	else \
	    result="FAIL gate-idle-collapse-fault: the check did not fail on collapse's busy alone"; \
	fi; \
	echo "$$result ($$(( $$(date +%s) - start )) s)" | tee -a $(COLLAPSE_FAULT_LOG); \
	case "$$result" in PASS*) ;; *) exit 1 ;; esac
