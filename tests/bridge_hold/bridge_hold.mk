# ============================================================================
# bridge_hold.mk
# Register bridge read word hold across core resets
# ============================================================================

# Reads SIM, SIM_OPTIONS, SIM_DIR, run_check and the cell and SRAM models of
# tools/sim.mk and the design description and RTL list of flow/flow.mk, so it
# is included after both.
# The bench sweeps a core reset, alone and with the register reset, over
# every core_clk cycle of a read and of a write, inside a top that checks the
# core side's read word at the register side's capture edge.
BRIDGE_HOLD_DIR   := $(SIM_DIR)/bridge_hold
BRIDGE_HOLD_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))') \
                     tb/bridge_hold_tb.sv
bridge_hold_run    = $(SIM) $(SIM_OPTIONS) --top bridge_hold_tb $(1) $(RTL_CELLS) $(SRAM_MODELS) $(BRIDGE_HOLD_BENCH) \
                     +test=handshake_resets $(2)

# In a zero-delay simulation the register side's acknowledge synchronizer
# always resolves at the first edge, and the word is then taken 12 to 14 ns
# after the acknowledge. The copy adds the one reg_clk cycle by which a
# synchronizer may resolve late, which moves the capture to where the
# 16-cycle core reset meets the core's repeated access.
BRIDGE_LATE_DIR   := $(BRIDGE_HOLD_DIR)/late_rtl
BRIDGE_LATE_FILES  = $(addprefix $(BRIDGE_LATE_DIR)/,$(notdir $(RTL_FILES)))

.PHONY: bridge-hold bridge-hold-fault bridge-late-rtl

bridge-late-rtl:
	@rm -rf $(BRIDGE_LATE_DIR)
	@mkdir -p $(BRIDGE_LATE_DIR)
	@cp $(RTL_FILES) $(BRIDGE_LATE_DIR)/
	@sed -i -e 's/^\( *\)logic ack_synced;/&\n\1logic ack_late;/' \
	    -e 's/^\( *\)ack_sync <= 1.b0;/&\n\1ack_late <= 1'"'"'b0;/' \
	    -e 's/^\( *\)ack_sync <= ack_synced;/\1ack_late <= ack_synced;\n\1ack_sync <= ack_late;/' \
	    $(BRIDGE_LATE_DIR)/reg_if.sv
	@if [ $$(grep -c 'ack_late' $(BRIDGE_LATE_DIR)/reg_if.sv) -ne 4 ]; then \
	    echo "FAIL bridge-late-rtl: the acknowledge synchronizer of reg_if was not found"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Core resets at the minimum length
# ----------------------------------------------------------------------------
bridge-hold: bridge-late-rtl
	$(call run_check,bridge-hold,$(BRIDGE_HOLD_DIR)/rtl.log,BENCH PASS,$(call bridge_hold_run,$(RTL_FILES),))
	@grep -h '^SUMMARY bridge' $(BRIDGE_HOLD_DIR)/rtl.log
	$(call run_check,bridge-hold-late,$(BRIDGE_HOLD_DIR)/late.log,BENCH PASS,$(call bridge_hold_run,$(BRIDGE_LATE_FILES),))
	@grep -h '^SUMMARY bridge' $(BRIDGE_HOLD_DIR)/late.log

# ----------------------------------------------------------------------------
# Fault case
# ----------------------------------------------------------------------------
# Core resets of the former 16-cycle minimum on the late copy must fail on
# the read word alone, with a reset that falls after the acknowledge rose.
BRIDGE_FAULT_LOG := $(BRIDGE_HOLD_DIR)/fault.log

bridge-hold-fault: bridge-late-rtl
	@start=$$(date +%s); \
	$(call bridge_hold_run,$(BRIDGE_LATE_FILES),+core_reset_cycles=16) > $(BRIDGE_FAULT_LOG) 2>&1; \
	grep -E '^(ERROR|BENCH|SUMMARY bridge)' $(BRIDGE_FAULT_LOG) | cut -c1-240 | head -8; \
	after=$$(grep '^ERROR.*bridge_rdata changed' $(BRIDGE_FAULT_LOG) | \
	    awk '{ rose = $$(NF - 6) + 0; fell = $$(NF - 1) + 0; if (fell > rose) n++ } END { print n + 0 }'); \
	if grep -q '^BENCH FAIL' $(BRIDGE_FAULT_LOG) && [ $$after -gt 0 ] && \
	   ! grep '^ERROR' $(BRIDGE_FAULT_LOG) | grep -qv 'bridge_rdata changed'; then \
	    result="PASS bridge-hold-fault: 16-cycle core resets failed the read word hold, $$after after the acknowledge"; \
	else \
	    result="FAIL bridge-hold-fault: 16-cycle core resets did not fail the read word hold alone"; \
	fi; \
	echo "$$result ($$(( $$(date +%s) - start )) s)" | tee -a $(BRIDGE_FAULT_LOG); \
	case "$$result" in PASS*) ;; *) exit 1 ;; esac
