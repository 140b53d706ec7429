# ============================================================================
# Makefile
# Build, checks and sign-off of bvh_encoder
# ============================================================================

include tools/tools.mk
include flow/flow.mk
include tools/sim.mk
include tools/gate.mk
include flow/checks.mk
include tests/leaf_latency/leaf_latency.mk
include tests/gate_idle/gate_idle.mk
include tests/gate_idle/collapse_fault.mk
include tests/bridge_hold/bridge_hold.mk
include tests/assertions/assertions.mk
include eco/eco.mk
include eco/b1.mk
include eco/b1_route.mk
include flow/views.mk
include flow/hold_buffers.mk
include flow/clock_leaves.mk

CONFIG      := signoff/bvh_encoder.toml
SIGNOFF_DIR := build/signoff
SIGNOFF_J   ?= 4

.PHONY: all ci sim equiv signoff signoff-function signoff-early signoff-slack stage-slack own-checks run-figures

all: place

# ----------------------------------------------------------------------------
# Checks on every landing
# ----------------------------------------------------------------------------
ci:
	bash tests/ci.sh

signoff-function: macro-power-views
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/function

signoff-early: $(PLACE_DIR)/place.def macro-power-views
	signoff run $(CONFIG) --early $< --out $(SIGNOFF_DIR)/early

equiv: $(EQUIV_PASS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
signoff-slack: $(FINAL_DIR)/final.def $(FINAL_DIR)/final.gds macro-power-views
	signoff run $(CONFIG) -j $(SIGNOFF_J) --only slack,electrical --out $(SIGNOFF_DIR)/slack

# The whole run rebuilds A0, B0 and B1 from the RTL to the GDS and runs
# the sign-off command on A0 and its own checks, then the B0 and the B1
# sign-off, each followed by its own checks, and fails if any fails. The
# sign-off runs go one at a time, since two side by side at six cores each
# took the machine's 48 GB and one was killed.
# SIGNOFF_RECORD=--record renews runs/signoff.csv.
OWN_CHECKS := check-floorplan check-layout-cts check-layout check-route scan-shift four-state four-state-netlist leaf-latency \
              gate-idle check-floorplan-fault check-layout-fault check-route-fault scan-shift-fault \
              four-state-fault leaf-latency-fault gate-idle-fault gate-idle-collapse-fault gate-idle-mutants \
              bridge-hold bridge-hold-fault assertion-hold assertion-fault
SIGNOFF_RECORD ?=

own-checks: $(OWN_CHECKS)

signoff: $(FINAL_DIR)/final.def $(FINAL_DIR)/final.gds $(call round_layout,$(last_round)).gds \
         $(B1_ECO_DIR)/b1.gds $(B1_DESIGN) $(B1_SYNTH_DIR)/synth.v macro-power-views
	status=0; signoff run $(CONFIG) -j $(SIGNOFF_J) $(SIGNOFF_RECORD) || status=1; \
	    $(MAKE) -k own-checks || status=1; \
	    $(MAKE) signoff-b0 || status=1; \
	    $(MAKE) signoff-b1 || status=1; exit $$status

# ----------------------------------------------------------------------------
# Run record figures
# ----------------------------------------------------------------------------
# Paths, SRAM clock slew, hold buffers and utilization of a routed database
# on the parasitics of its sign-off run, one corner a session
FIGURES_DB   ?= $(FINAL_DIR)/final.odb
FIGURES_SPEF ?= $(SIGNOFF_DIR)/bvh_encoder/parasitics
FIGURES_DIR  ?= $(BUILD_DIR)/figures

run-figures: $(FIGURES_DB)
	@mkdir -p $(FIGURES_DIR)
	for corner in SS TT FF; do \
	    env FIGURES_CORNER=$$corner STAGE_DIR=$(FIGURES_DIR) INPUT_DB=$(FIGURES_DB) SDC_FILE=$(SDC_FUNC) \
	        SPEF_FILE=$(FIGURES_SPEF)/$$corner.spef $(PNR) flow/run_figures.tcl > $(FIGURES_DIR)/$$corner.log 2>&1 \
	        && test -s $(FIGURES_DIR)/figures_$$corner.rpt || { tail -20 $(FIGURES_DIR)/$$corner.log; exit 1; }; \
	done
	@cat $(FIGURES_DIR)/figures_SS.rpt $(FIGURES_DIR)/figures_TT.rpt $(FIGURES_DIR)/figures_FF.rpt

# ----------------------------------------------------------------------------
# Worst slack of each unit after placement
# ----------------------------------------------------------------------------
stage-slack: $(PLACE_DIR)/place.odb
	env STAGE_DIR=$(PLACE_DIR) INPUT_DB=$< SDC_FILE=$(SDC_FUNC) $(PNR) flow/stage_slack.tcl > $(PLACE_DIR)/stage_slack.log 2>&1
	@cat $(PLACE_DIR)/stage_slack.rpt
