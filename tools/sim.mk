# ============================================================================
# sim.mk
# Scan shift flush and four-state reset checks
# ============================================================================

# The checks read the final netlist and the chain list that placement writes.
# Both can be pointed at another build for a trial.
SIM_DIR            := $(BUILD_DIR)/sim
FINAL_DIR          ?= $(BUILD_DIR)/final
SCAN_NETLIST       ?= $(FINAL_DIR)/final.v
SCAN_CHAINS        ?= $(PLACE_DIR)/scan_chains.rpt
FOUR_STATE_NETLIST ?= $(SCAN_NETLIST)
SCAN_FAULT_CHAIN   ?= 5
SIM_THREADS        ?= 4

SIM_OPTIONS    = -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Every register of one module and its instances starts at a drawn value.
#   $(call random_start,SEED,MODULE)
random_start   = --two-state=random:$(1) --two-state-module $(2)

SRAM_MODELS    = $(wildcard model/sram/*.sv)
CELL_MODELS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_COPIES    = $(SIM_DIR)/cells
BENCH_PACKAGES = tb/bench_util_pkg.sv tb/treelet_gen_pkg.sv

# The RTL instantiates the kit's clock gate cell.
RTL_CELLS      = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: scan-shift scan-shift-fault four-state four-state-fault four-state-netlist

# ----------------------------------------------------------------------------
# Cell models of every flavour
# ----------------------------------------------------------------------------
# The kit ships models of the RVT cells only. Run-time copies renamed to the
# LVT and SLVT suffixes stand in for those flavours, whose function is the
# same. The shared primitives are guarded, so each is defined once.
$(CELL_COPIES)/cells.f:
	@test -d "$(CELL_MODELS)" || { echo "no cell models in '$(CELL_MODELS)'"; exit 1; }
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for model in $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v; do \
	    name=$$(basename $$model .v); \
	    cp $$model $(@D)/$$name.v; \
	    for flavour in L SL; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/$${name}_$$flavour.v; \
	    done; \
	done
	@ls $(@D)/*.v > $@

# ----------------------------------------------------------------------------
# Shared recipe
# ----------------------------------------------------------------------------
# Runs a bench into LOG and ends LOG with one line that names the check. A
# run passes only when the simulator exits 0 and the bench prints its pass
# line, so a run that stops early fails.
#   $(call run_check,NAME,LOG,PASS_LINE,COMMAND)
define run_check
	@mkdir -p $(dir $(2))
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if $(4) > $(2) 2>&1 && grep -q '^$(3)' $(2); then result=PASS; else result=FAIL; fi; \
	grep -E '^(NOTE|ERROR|SCAN|FOUR STATE)' $(2) | tail -8; \
	echo "$$result $(1) ($$(( $$(date +%s) - start )) s)" | tee -a $(2); \
	test $$result = PASS
endef

missing_input = { echo "FAIL $(1): $(2) does not exist" | tee $(3); exit 1; }

# ----------------------------------------------------------------------------
# Scan shift flush of every chain
# ----------------------------------------------------------------------------
SCAN_DIR   := $(SIM_DIR)/scan
SCAN_BENCH := tests/scan/scan_shift_tb.sv
scan_run    = $(SIM) $(SIM_OPTIONS) --top scan_shift_tb $(SCAN_BENCH) $(SRAM_MODELS) $(1) -f $(CELL_COPIES)/cells.f \
              +chains=$(2)

scan-shift: $(CELL_COPIES)/cells.f
	@mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_NETLIST) || $(call missing_input,scan-shift,$(SCAN_NETLIST),$(SCAN_DIR)/scan_shift.log)
	@test -f $(SCAN_CHAINS) || $(call missing_input,scan-shift,$(SCAN_CHAINS),$(SCAN_DIR)/scan_shift.log)
	$(call run_check,scan-shift,$(SCAN_DIR)/scan_shift.log,SCAN PASS,$(call scan_run,$(SCAN_NETLIST),$(SCAN_CHAINS)))

# The same bench on a copy of the netlist in which the first flop of one
# chain takes the scan input of the next chain. It must fail on that chain
# and on no other.
scan-shift-fault: $(CELL_COPIES)/cells.f
	@mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_NETLIST) || $(call missing_input,scan-shift-fault,$(SCAN_NETLIST),$(SCAN_DIR)/scan_fault.log)
	@test -f $(SCAN_CHAINS) || $(call missing_input,scan-shift-fault,$(SCAN_CHAINS),$(SCAN_DIR)/scan_fault.log)
	@python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_FAULT_CHAIN) $(SCAN_DIR)/broken.v \
	    > $(SCAN_DIR)/scan_fault.log
	@cat $(SCAN_DIR)/scan_fault.log
	@start=$$(date +%s); \
	$(call scan_run,$(SCAN_DIR)/broken.v,$(SCAN_CHAINS)) >> $(SCAN_DIR)/scan_fault.log 2>&1; \
	grep -E '^(ERROR|SCAN)' $(SCAN_DIR)/scan_fault.log | tail -4; \
	if grep -qx 'SCAN FAIL: failing chains: $(SCAN_FAULT_CHAIN)' $(SCAN_DIR)/scan_fault.log; then \
	    result="PASS scan-shift-fault: the flush failed on chain $(SCAN_FAULT_CHAIN) alone"; \
	else \
	    result="FAIL scan-shift-fault: the flush did not fail on chain $(SCAN_FAULT_CHAIN) alone"; \
	fi; \
	echo "$$result ($$(( $$(date +%s) - start )) s)" | tee -a $(SCAN_DIR)/scan_fault.log; \
	case "$$result" in PASS*) ;; *) exit 1 ;; esac

# ----------------------------------------------------------------------------
# Four-state check of the control outputs after reset
# ----------------------------------------------------------------------------
FOUR_STATE_DIR   := $(SIM_DIR)/four_state
FOUR_STATE_BENCH := $(BENCH_PACKAGES) tests/four_state/four_state_tb.sv
four_state_run    = $(SIM) $(SIM_OPTIONS) --top four_state_tb $(1) $(SRAM_MODELS) $(FOUR_STATE_BENCH)

four-state:
	$(call run_check,four-state,$(FOUR_STATE_DIR)/rtl.log,FOUR STATE PASS,$(call four_state_run,$(RTL_FILES) $(RTL_CELLS)))

four-state-netlist: $(CELL_COPIES)/cells.f
	@mkdir -p $(FOUR_STATE_DIR)
	@test -f $(FOUR_STATE_NETLIST) || \
	    $(call missing_input,four-state-netlist,$(FOUR_STATE_NETLIST),$(FOUR_STATE_DIR)/netlist.log)
	$(call run_check,four-state-netlist,$(FOUR_STATE_DIR)/netlist.log,FOUR STATE PASS, \
	    $(call four_state_run,$(FOUR_STATE_NETLIST) -f $(CELL_COPIES)/cells.f))

# A copy of the RTL in which l2_valid keeps no reset value must fail.
FAULT_RTL_DIR   := $(FOUR_STATE_DIR)/fault_rtl
FAULT_RTL_FILES  = $(addprefix $(FAULT_RTL_DIR)/,$(notdir $(RTL_FILES)))

four-state-fault:
	@rm -rf $(FAULT_RTL_DIR)
	@mkdir -p $(FAULT_RTL_DIR)
	@cp $(RTL_FILES) $(FAULT_RTL_DIR)/
	@sed -i '/^ *l2_valid *<= *1.b0;/d' $(FAULT_RTL_DIR)/out_arb.sv
	@if cmp -s rtl/out_arb.sv $(FAULT_RTL_DIR)/out_arb.sv; then \
	    echo "FAIL four-state-fault: the reset of l2_valid was not found" | tee $(FOUR_STATE_DIR)/fault.log; exit 1; \
	fi
	@start=$$(date +%s); \
	$(call four_state_run,$(FAULT_RTL_FILES) $(RTL_CELLS)) > $(FOUR_STATE_DIR)/fault.log 2>&1; \
	status=$$?; \
	grep -E '^(ERROR|FOUR STATE)' $(FOUR_STATE_DIR)/fault.log | head -3; \
	if [ $$status -ne 0 ] && grep -q '^FOUR STATE FAIL' $(FOUR_STATE_DIR)/fault.log && \
	   grep -q 'l2_valid is x' $(FOUR_STATE_DIR)/fault.log; then \
	    result="PASS four-state-fault: the check failed on l2_valid without its reset"; \
	else \
	    result="FAIL four-state-fault: the check did not fail on l2_valid without its reset"; \
	fi; \
	echo "$$result ($$(( $$(date +%s) - start )) s)" | tee -a $(FOUR_STATE_DIR)/fault.log; \
	case "$$result" in PASS*) ;; *) exit 1 ;; esac
