# ============================================================================
# b1_route.mk
# B1 metal-only ECO on B0's last round database
# ============================================================================

# Reads ECO_THREADS, B0_PERIOD, round_layout and last_round of eco/eco.mk
# and the digest, stage and stream rules of flow/flow.mk, so it is included
# after both. The ECO runs the router and timer with four threads, as the
# B0 rounds do, so that its runs repeat.
B1_DIR         := $(BUILD_DIR)_b1
B1_ECO_DIR     := $(B1_DIR)/eco
B1_START       ?= $(call round_layout,$(last_round))
B1_ECO_SCRIPTS := tools/layout_hooks.tcl $(addprefix flow/,setup.tcl settings.tcl) \
                  $(addprefix eco/,b1_eco.tcl settings.tcl figures.tcl) $(PACKAGE_FILE)

.PHONY: b1-eco b1-layout

$(B1_ECO_DIR)/inputs.sha256 $(B1_ECO_DIR)/b1.odb: private TOOL_THREADS = $(ECO_THREADS)

$(B1_ECO_DIR)/inputs.sha256: $(B1_START).odb FORCE
	$(call digest,$(B1_START).odb $(SDC_FUNC) $(B1_ECO_SCRIPTS),$(PNR) $(B0_PERIOD))

# The script writes its database, DEF, netlist, report and the list of the
# spare cells that it used, which the layout check reads.
$(B1_ECO_DIR)/b1.odb: $(B1_ECO_DIR)/inputs.sha256
	$(call run_stage,b1,$(B1_ECO_DIR)/b1.log, \
	    env CORE_PERIOD=$(B0_PERIOD) STAGE_DIR=$(B1_ECO_DIR) INPUT_DB=$(B1_START).odb \
	    SDC_FILE=$(SDC_FUNC) $(PNR) eco/b1_eco.tcl)
	@cat $(B1_ECO_DIR)/eco.rpt

$(B1_ECO_DIR)/b1.def $(B1_ECO_DIR)/b1.v $(B1_ECO_DIR)/used_spares.txt: $(B1_ECO_DIR)/b1.odb

$(B1_ECO_DIR)/stream.lyt: $(B1_ECO_DIR)/b1.odb
	$(call stream_tech,$@,$(B1_ECO_DIR))

$(B1_ECO_DIR)/b1.gds: $(B1_ECO_DIR)/b1.def $(B1_ECO_DIR)/stream.lyt
	$(call stream_gds,$(B1_ECO_DIR)/b1.def,$(B1_ECO_DIR)/stream.lyt,$@)

b1-eco: $(B1_ECO_DIR)/b1.odb
b1-layout: $(B1_ECO_DIR)/b1.odb $(B1_ECO_DIR)/b1.gds

# ----------------------------------------------------------------------------
# Checks and sign-off of the B1 database
# ----------------------------------------------------------------------------
# The layout check holds the spares that the ECO used to their place and
# master alone, and every other spare as A0 placed it.
.PHONY: b1-checks check-b1-layout signoff-b1 signoff-b1-slack

check-b1-layout: SPARE_USED = $(B1_ECO_DIR)/used_spares.txt
check-b1-layout: $(B1_ECO_DIR)/b1.def $(B1_ECO_DIR)/used_spares.txt
	$(call check_layout,$(B1_ECO_DIR)/b1.def,final,none)

b1-checks: check-b1-layout b1-equiv

b1_vars = -D layout=$(B1_ECO_DIR)/b1 -D start=$(call round_layout,$(last_round)).def

# The whole B1 sign-off, then its own checks. SIGNOFF_RECORD=--record renews
# B1's rows of runs/signoff.csv.
signoff-b1: $(B1_ECO_DIR)/b1.def $(B1_ECO_DIR)/b1.gds $(B1_DESIGN) $(B1_SYNTH_DIR)/synth.v macro-power-views
	status=0; signoff run $(B1_CONFIG) -j $(SIGNOFF_J) $(SIGNOFF_RECORD) $(b1_vars) || status=1; \
	    $(MAKE) -k b1-checks || status=1; exit $$status

# Slack, electrical limits, clocks and the frozen base layers
signoff-b1-slack: $(B1_ECO_DIR)/b1.def $(B1_ECO_DIR)/b1.gds $(B1_DESIGN) $(B1_SYNTH_DIR)/synth.v macro-power-views
	signoff run $(B1_CONFIG) -j $(SIGNOFF_J) --only slack,electrical,frozen --out $(SIGNOFF_DIR)/b1_slack $(b1_vars)
