# ============================================================================
# eco.mk
# B0 timing ECO rounds on the routed A0 database
# ============================================================================

# Each round runs on the previous round's database, and round 1 on the A0
# database that the flow rebuilds. The rounds run the router and timer with
# four threads so that their runs repeat. The count is private to their own
# targets, because the A0 stages digest their command line.
ECO_THREADS  ?= 4
ECO_ROUNDS   ?= 1
B0_PERIOD    := 666.6
B0_DIR       := $(BUILD_DIR)_b0
B0_CONFIG    := signoff/bvh_encoder_b0.toml
ECO_SCRIPTS  := tools/layout_hooks.tcl $(addprefix flow/,setup.tcl settings.tcl report.tcl tiles.tcl) \
                $(addprefix eco/,round.tcl settings.tcl figures.tcl)

last_round     := $(lastword $(ECO_ROUNDS))
round_dir       = $(B0_DIR)/round$(1)
previous_round  = $(word $(1),0 $(ECO_ROUNDS))
round_start     = $(if $(filter 1,$(1)),$(FINAL_DIR)/final,$(call round_dir,$(call previous_round,$(1)))/round$(call previous_round,$(1)))
round_layout    = $(call round_dir,$(1))/round$(1)

# ----------------------------------------------------------------------------
# B0 design description
# ----------------------------------------------------------------------------
# The A0 description with core_clk at the B0 period, so that sign-off runs
# the bench and the power run's workload at 666.6 ps.
B0_DESIGN := $(B0_DIR)/design.json

$(B0_DESIGN): $(DESIGN_JSON) eco/eco.mk
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    [clock.update(period_ns=float(sys.argv[3]) / 1000, target_ns=float(sys.argv[3]) / 1000) \
	     for clock in design["clocks"] if clock["port"] == "core_clk"]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@ $(B0_PERIOD)

# Cell area of a round's start, as the round measured it
round_start_area = $(shell awk '/cell area at the start/ { print $$6 }' $(call round_dir,$(1))/round.rpt 2>/dev/null)

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
define eco_round
$(call round_dir,$(1))/inputs.sha256 $(call round_layout,$(1)).odb: private TOOL_THREADS = $(ECO_THREADS)

$(call round_dir,$(1))/inputs.sha256: $(call round_start,$(1)).odb FORCE
	$$(call digest,$(call round_start,$(1)).odb $(SDC_FUNC) $(ECO_SCRIPTS),$$(PNR) $(B0_PERIOD) $(1))

$(call round_layout,$(1)).odb: $(call round_dir,$(1))/inputs.sha256
	$$(call run_stage,round$(1),$(call round_dir,$(1))/round.log, \
	    env ECO_ROUND=$(1) CORE_PERIOD=$(B0_PERIOD) STAGE_DIR=$(call round_dir,$(1)) \
	    INPUT_DB=$(call round_start,$(1)).odb SDC_FILE=$(SDC_FUNC) $$(PNR) eco/round.tcl)
	@cat $(call round_dir,$(1))/round.rpt

$(call round_layout,$(1)).def $(call round_layout,$(1)).v: $(call round_layout,$(1)).odb

$(call round_dir,$(1))/stream.lyt: $(call round_layout,$(1)).odb
	$$(call stream_tech,$$@,$(call round_dir,$(1)))

$(call round_layout,$(1)).gds: $(call round_layout,$(1)).def $(call round_dir,$(1))/stream.lyt
	$$(call stream_gds,$(call round_layout,$(1)).def,$(call round_dir,$(1))/stream.lyt,$$@)

.PHONY: eco-round$(1) check-round$(1) check-round$(1)-fault check-round$(1)-route equiv-round$(1)
eco-round$(1): $(call round_layout,$(1)).gds

# Own checks of the round: the SLVT cap and the floorplan and scan targets,
# then the round's limits against its start
check-round$(1): $(call round_layout,$(1)).def $(call round_start,$(1)).def
	$$(call check_layout,$(call round_layout,$(1)).def,final,none)
	$$(call check_round,$(call round_start,$(1)).def,$(call round_layout,$(1)).def)

# The checks must fail a copy of the round's layout with a twentieth of its
# cells moved, cells added past the area limit and every third LVT cell
# swapped to SLVT, which tests/cases/round_fault.tcl makes.
check-round$(1)-fault: $(call round_layout,$(1)).def $(call round_start,$(1)).def
	$$(call round_fault,$(call round_start,$(1)).def,$(call round_layout,$(1)).def,$(call round_dir,$(1))/faults)

# The routed-layout gate at the B0 period
check-round$(1)-route: private TOOL_THREADS = $(ECO_THREADS)
check-round$(1)-route: export CORE_PERIOD = $(B0_PERIOD)
check-round$(1)-route: $(call round_layout,$(1)).odb $(FLOORPLAN_DIR)/outline.tcl
	@$$(call gate,$$<,$(SDC_FUNC),$(SDC_SHIFT),$(call round_dir,$(1)),$(PENDING_FILE))

# Equivalence of the round's netlist to the A0 RTL, with scan held off
equiv-round$(1): $(call round_dir,$(1))/equiv/equiv.pass

$(call round_dir,$(1))/equiv/equiv.pass: private TOOL_THREADS = $(ECO_THREADS)

$(call round_dir,$(1))/equiv/equiv.pass: $(call round_layout,$(1)).v $(SYNTH_DIR)/synth.v tools/equiv.sh
	$$(call equiv_proof,$(call round_layout,$(1)).v,$(call round_dir,$(1))/equiv,$(SYNTH_DIR),$(RTL_FILES))
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

# ----------------------------------------------------------------------------
# Own checks of a round
# ----------------------------------------------------------------------------
# Changed and moved cells and added area of a round against its start
# $(1) start DEF, $(2) round DEF
check_round = env START_DEF=$(1) ROUND_DEF=$(2) $(LAYOUT_TOOL) eco/check_round.tcl

# $(1) start DEF, $(2) round DEF, $(3) folder
ROUND_FAULT_CHECKS := changed_share area_growth slvt_share
define round_fault
@mkdir -p $(3)
@tclsh tests/cases/round_fault.tcl $(2) $(3)/fault.def > $(3)/fault.log 2>&1 || { tail -20 $(3)/fault.log; exit 1; }
@grep "^fault:" $(3)/fault.log
@( status=0; $(call check_layout,$(3)/fault.def,final,none) || status=1; \
   $(call check_round,$(1),$(3)/fault.def) || status=1; exit $$status ) > $(3)/check.log 2>&1 \
    && { echo "check-round-fault: the checks passed a faulty round"; exit 1; } || true
@grep "^FAIL" $(3)/check.log
@for check in $(ROUND_FAULT_CHECKS); do \
    grep -q "^FAIL $$check:" $(3)/check.log || { echo "check-round-fault: no failure of $$check"; exit 1; }; \
done
@echo "check-round-fault: the checks failed as they must"
endef

# ----------------------------------------------------------------------------
# B0
# ----------------------------------------------------------------------------
.PHONY: b0 b0-checks signoff-b0 signoff-b0-start signoff-b0-slack
b0: $(call round_layout,$(last_round)).gds

# Slack of the A0 database at the B0 period, before any round
signoff-b0-start: $(FINAL_DIR)/final.def $(B0_DESIGN) macro-power-views
	signoff run $(B0_CONFIG) -j $(SIGNOFF_J) --only slack --out $(SIGNOFF_DIR)/b0_start -D layout=$(FINAL_DIR)/final

b0-checks: $(foreach round,$(ECO_ROUNDS),check-round$(round) check-round$(round)-fault check-round$(round)-route equiv-round$(round))

# The last round's layout and start under the B0 configuration
b0_vars = -D layout=$(call round_layout,$(last_round)) -D start=$(call round_start,$(last_round)).def \
    -D start_area=$(call round_start_area,$(last_round))

# The whole B0 sign-off of the last round, then the rounds' own checks.
# SIGNOFF_RECORD=--record renews B0's rows of runs/signoff.csv.
signoff-b0: $(call round_layout,$(last_round)).def $(call round_layout,$(last_round)).gds $(B0_DESIGN) macro-power-views
	status=0; signoff run $(B0_CONFIG) -j $(SIGNOFF_J) $(SIGNOFF_RECORD) $(b0_vars) || status=1; \
	    $(MAKE) -k b0-checks || status=1; exit $$status

# Slack, electrical limits and clocks of the last round
signoff-b0-slack: $(call round_layout,$(last_round)).def $(call round_layout,$(last_round)).gds $(B0_DESIGN) macro-power-views
	signoff run $(B0_CONFIG) -j $(SIGNOFF_J) --only slack,electrical,clocks --out $(SIGNOFF_DIR)/b0_slack $(b0_vars)
