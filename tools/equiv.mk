# ============================================================================
# equiv.mk
# Equivalence of the final netlist to the RTL
# ============================================================================

# The final netlist is the last of the flow, with scan flops, chains, clock
# trees and repair buffers. Only exit 0 of eqcheck passes, and the pass
# leaves equiv.pass.
EQUIV_DIR      := $(BUILD_DIR)/equiv
EQUIV_PASS     := $(EQUIV_DIR)/equiv.pass
EQUIV_NETLIST  ?= $(FINAL_DIR)/final.v
EQUIV_BUDGET_S ?= 1800

# Proof of one netlist in a folder of its own against one configuration's
# RTL, guided by the hints of that RTL's synthesis. Each caller lists the
# synthesis netlist among its prerequisites, so the hints are current.
# $(1) netlist, $(2) folder, $(3) synthesis folder, $(4) RTL files
define equiv_proof
@rm -f $(2)/equiv.pass
@mkdir -p $(2)
$(call run_stage,equiv,$(2)/equiv.log, \
    env EQUIV="$(EQUIV)" DESIGN_TOP=$(DESIGN) DESIGN_MACROS="$(MACROS)" EQUIV_THREADS=$(TOOL_THREADS) \
    EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equiv.sh $(1) $(3)/hints $(2) $(4))
@tail -3 $(2)/equiv.log
@touch $(2)/equiv.pass
endef

# A0 final netlist
$(EQUIV_PASS): $(EQUIV_NETLIST) $(SYNTH_DIR)/synth.v tools/equiv.sh
	$(call equiv_proof,$(EQUIV_NETLIST),$(EQUIV_DIR),$(SYNTH_DIR),$(RTL_FILES))
