# ============================================================================
# assertions.mk
# RTL assertions from a random start, and the fault case
# ============================================================================

# Reads SIM, SIM_OPTIONS, SIM_DIR, random_start, run_check and the cell and
# SRAM models of tools/sim.mk and the design description and RTL list of
# flow/flow.mk, so it is included after both.
#
# Both targets run short tests of the testbench on the RTL. The simulator
# exits 1 on a failed assertion, while the bench still prints its pass line.
ASSERTION_DIR   := $(SIM_DIR)/assertions
ASSERTION_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
ASSERTION_TESTS ?= malformed leaf_split
ASSERTION_SEEDS ?= 1 2 3
assertion_run    = $(SIM) $(SIM_OPTIONS) --top bvh_encoder_tb $(1) $(RTL_CELLS) $(SRAM_MODELS) $(ASSERTION_BENCH) \
                   +test=$(2) $(3)

.PHONY: assertion-hold assertion-fault

# ----------------------------------------------------------------------------
# Random start state
# ----------------------------------------------------------------------------
# Every register of the design starts at a drawn value, so the assertions
# meet the state before reset. Each must wait for its reset and stay quiet.
ASSERTION_HOLD_RUNS := $(foreach test,$(ASSERTION_TESTS),$(foreach seed,$(ASSERTION_SEEDS),assertion-hold-$(test)-$(seed)))

.PHONY: $(ASSERTION_HOLD_RUNS)

assertion-hold: $(ASSERTION_HOLD_RUNS)

$(ASSERTION_HOLD_RUNS): assertion-hold-%:
	$(call run_check,$@,$(ASSERTION_DIR)/hold_$*.log,BENCH PASS, \
	    $(call assertion_run,$(RTL_FILES),$(word 1,$(subst -, ,$*)),$(call random_start,$(word 2,$(subst -, ,$*)),$(DESIGN))))

# ----------------------------------------------------------------------------
# Fault case
# ----------------------------------------------------------------------------
# A copy of the RTL whose leaf packer check is inverted must fail the run
# with that check's message, on the first field after reset. The bench's
# own checks must pass, so that the failure is the assertion's alone.
ASSERTION_FAULT_DIR     := $(ASSERTION_DIR)/fault_rtl
ASSERTION_FAULT_LOG     := $(ASSERTION_DIR)/fault.log
ASSERTION_FAULT_MESSAGE := leaf_pack: field passes the end of the block
ASSERTION_FAULT_SOURCE   = $(filter %/leaf_pack.sv,$(RTL_FILES))

assertion-fault:
	@rm -rf $(ASSERTION_FAULT_DIR)
	@mkdir -p $(ASSERTION_FAULT_DIR)
	@cp $(RTL_FILES) $(ASSERTION_FAULT_DIR)/
	@sed -i 's/^\( *assert (offset_next \)<=\( 11.d1024)\)$$/\1>\2/' $(ASSERTION_FAULT_DIR)/leaf_pack.sv
	@if [ "$$(diff $(ASSERTION_FAULT_SOURCE) $(ASSERTION_FAULT_DIR)/leaf_pack.sv | grep -c '^[<>]')" != 2 ]; then \
	    echo "FAIL assertion-fault: the leaf packer's offset check was not found once" | tee $(ASSERTION_FAULT_LOG); exit 1; \
	fi
	@diff $(ASSERTION_FAULT_SOURCE) $(ASSERTION_FAULT_DIR)/leaf_pack.sv | grep '^[<>]'
	@start=$$(date +%s); \
	$(call assertion_run,$(addprefix $(ASSERTION_FAULT_DIR)/,$(notdir $(RTL_FILES))),leaf_split,) \
	    > $(ASSERTION_FAULT_LOG) 2>&1; \
	status=$$?; \
	grep -m 1 '$(ASSERTION_FAULT_MESSAGE)' $(ASSERTION_FAULT_LOG); \
	grep '^BENCH' $(ASSERTION_FAULT_LOG); \
	fired=$$(grep -c '$(ASSERTION_FAULT_MESSAGE)' $(ASSERTION_FAULT_LOG)); \
	if [ $$status -ne 0 ] && [ $$fired -gt 0 ] && grep -q '^BENCH PASS' $(ASSERTION_FAULT_LOG); then \
	    result="PASS assertion-fault: the run failed (exit $$status) on the inverted leaf packer check, $$fired times"; \
	else \
	    result="FAIL assertion-fault: the run did not fail on the inverted leaf packer check (exit $$status)"; \
	fi; \
	echo "$$result ($$(( $$(date +%s) - start )) s)" | tee -a $(ASSERTION_FAULT_LOG); \
	case "$$result" in PASS*) ;; *) exit 1 ;; esac
