# ============================================================================
# gate_idle.mk
# Clock gates closed at rest, and the fault case
# ============================================================================

# Reads SIM, SIM_OPTIONS, SIM_DIR, run_check and the bench packages of
# tools/sim.mk and the RTL list of flow/flow.mk, so it is included after both.
# The bench reaches the gates by their RTL instance names, so it runs on the
# RTL only.
GATE_IDLE_DIR   := $(SIM_DIR)/gate_idle
GATE_IDLE_BENCH := $(BENCH_PACKAGES) tests/gate_idle/gate_idle_tb.sv
gate_idle_run    = $(SIM) $(SIM_OPTIONS) --top gate_idle_tb $(1) $(RTL_CELLS) $(SRAM_MODELS) $(GATE_IDLE_BENCH)

.PHONY: gate-idle gate-idle-fault

gate-idle:
	$(call run_check,gate-idle,$(GATE_IDLE_DIR)/rtl.log,GATE IDLE PASS,$(call gate_idle_run,$(RTL_FILES)))

# A copy of the RTL whose arbiter gate is always enabled must fail on that
# gate alone, as the mutants that hold it open do.
GATE_FAULT_DIR := $(GATE_IDLE_DIR)/fault_rtl

gate-idle-fault:
	@rm -rf $(GATE_FAULT_DIR)
	@mkdir -p $(GATE_FAULT_DIR)
	@cp $(RTL_FILES) $(GATE_FAULT_DIR)/
	@sed -i 's/^\( *\.enable *\)((rec_valid != .0) | arb_busy),/\1(1'"'"'b1),/' $(GATE_FAULT_DIR)/bvh_encoder.sv
	@if cmp -s rtl/bvh_encoder.sv $(GATE_FAULT_DIR)/bvh_encoder.sv; then \
	    echo "FAIL gate-idle-fault: the arbiter gate's enable was not found" | tee $(GATE_IDLE_DIR)/fault.log; exit 1; \
	fi
	@start=$$(date +%s); \
	$(call gate_idle_run,$(addprefix $(GATE_FAULT_DIR)/,$(notdir $(RTL_FILES)))) > $(GATE_IDLE_DIR)/fault.log 2>&1; \
	grep -E '^(ERROR|GATE IDLE)' $(GATE_IDLE_DIR)/fault.log | head -4; \
	if grep -q '^GATE IDLE FAIL' $(GATE_IDLE_DIR)/fault.log && grep -q 'arbiter gate open' $(GATE_IDLE_DIR)/fault.log && \
	   ! grep -q 'lane [0-9]* gate open' $(GATE_IDLE_DIR)/fault.log; then \
	    result="PASS gate-idle-fault: the check failed on the arbiter gate held open"; \
	else \
	    result="FAIL gate-idle-fault: the check did not fail on the arbiter gate alone"; \
	fi; \
	echo "$$result ($$(( $$(date +%s) - start )) s)" | tee -a $(GATE_IDLE_DIR)/fault.log; \
	case "$$result" in PASS*) ;; *) exit 1 ;; esac

# Surviving clock gate mutants
include tests/gate_idle/mutants.mk
