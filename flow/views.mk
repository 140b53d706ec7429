# ============================================================================
# views.mk
# Hand-off views of the A0, B0 and B1 databases
# ============================================================================

VIEWS_DIR     := build/views
VIEW_CORNERS  := ss tt ff
VIEW_MODES    := func shift
VIEW_SCRIPTS  := tools/layout_hooks.tcl $(addprefix flow/,setup.tcl settings.tcl outline.tcl \
                 abstract_view.tcl constraint_view.tcl timing_view.tcl model_constraints.tcl)
CHECK_SCRIPTS := $(addprefix flow/,settings.tcl outline.tcl check_abstract.tcl check_netlist.tcl check_gds.py)
GDS_TOOL      := env QT_QPA_PLATFORM=offscreen klayout -zz
outline_value  = $(shell sed -n 's/^set $(1) *//p' flow/outline.tcl)

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
A0_DB     := $(FINAL_DIR)/final.odb
A0_GDS    := $(FINAL_DIR)/final.gds
A0_PERIOD := 694.4

# B0 is the last ECO round of eco/eco.mk unless B0_LAYOUT names another
# round's database and GDS, without their extensions.
B0_LAYOUT ?= $(call round_layout,$(last_round))
B0_DB     := $(B0_LAYOUT).odb
B0_GDS    := $(B0_LAYOUT).gds

# B1 is the metal-only ECO of eco/b1_route.mk on B0's last round.
B1_DB     := $(B1_ECO_DIR)/b1.odb
B1_GDS    := $(B1_ECO_DIR)/b1.gds

# ----------------------------------------------------------------------------
# Views of one database
# ----------------------------------------------------------------------------
# $(1) name, $(2) database, $(3) GDS, $(4) core_clk period in ps
define view_rules
$(1)_VIEW_DIR   := $(VIEWS_DIR)/$(1)
$(1)_REPORT_DIR := $(VIEWS_DIR)/$(1)/reports
$(1)_LOG_DIR    := $(VIEWS_DIR)/$(1)/logs
$(1)_VIEW_ENV   := STAGE_DIR=$(VIEWS_DIR)/$(1)/reports VIEW_DIR=$(VIEWS_DIR)/$(1) \
                   VIEW_REPORT_DIR=$(VIEWS_DIR)/$(1)/reports INPUT_DB=$(2) CORE_PERIOD=$(4)
$(1)_VIEWS      := $(addprefix $(VIEWS_DIR)/$(1)/$(DESIGN),.gds .lef .v .phys.v \
                   $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
                   $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

$(VIEWS_DIR)/$(1)/inputs.sha256: $(2) FORCE
	$$(call digest,$(2) $(SDC_FUNC) $(SDC_SHIFT) $(VIEW_SCRIPTS),$(VIEW_PNR) $(4))

$(VIEWS_DIR)/$(1)/$(DESIGN).gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(DESIGN).lef $(VIEWS_DIR)/$(1)/$(DESIGN).v $(VIEWS_DIR)/$(1)/$(DESIGN).phys.v \
$(VIEWS_DIR)/$(1)/reports/pins.rpt $(VIEWS_DIR)/$(1)/reports/physical_cells.rpt &: $(VIEWS_DIR)/$(1)/inputs.sha256
	@mkdir -p $$($(1)_LOG_DIR)
	$$(call run_stage,$(1) abstract,$$($(1)_LOG_DIR)/abstract.log, \
	    env $$($(1)_VIEW_ENV) SDC_FILE=$(SDC_FUNC) $(VIEW_PNR) flow/abstract_view.tcl)

$(VIEWS_DIR)/$(1)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/$(1)/inputs.sha256
	@mkdir -p $$($(1)_LOG_DIR)
	$$(call run_stage,$(1) $$* constraints,$$($(1)_LOG_DIR)/constraints_$$*.log, \
	    env $$($(1)_VIEW_ENV) VIEW_MODE=$$* SDC_FILE=constraints/$$*.sdc $(VIEW_PNR) flow/constraint_view.tcl)

# Functional constraints without port drivers
$(VIEWS_DIR)/$(1)/reports/model.sdc: $(SDC_FUNC) flow/model_constraints.tcl
	@mkdir -p $$(@D)
	tclsh flow/model_constraints.tcl $$< $$@

$(VIEWS_DIR)/$(1)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(1)/$(DESIGN)_%.spef $(VIEWS_DIR)/$(1)/reports/model_%.sdc: \
        $(VIEWS_DIR)/$(1)/inputs.sha256 $(VIEWS_DIR)/$(1)/reports/model.sdc
	@mkdir -p $$($(1)_LOG_DIR)
	$$(call run_stage,$(1) $$* timing model,$$($(1)_LOG_DIR)/timing_$$*.log, \
	    env $$($(1)_VIEW_ENV) VIEW_CORNER=$$* SDC_FILE=$$($(1)_REPORT_DIR)/model.sdc $(VIEW_PNR) flow/timing_view.tcl)

# Read-back of every view
$(VIEWS_DIR)/$(1)/check.pass: $$($(1)_VIEWS) $(CHECK_SCRIPTS)
	@rm -f $$@
	$$(call view_checks,$(1),$$($(1)_VIEW_DIR),$$($(1)_REPORT_DIR),$$($(1)_LOG_DIR),$(4))
	@cat $$($(1)_LOG_DIR)/*.time
	@touch $$@

.PHONY: views-$(1)
views-$(1): $(VIEWS_DIR)/$(1)/check.pass
endef

# $(1) name, $(2) view folder, $(3) report folder, $(4) log folder, $(5) period
define view_checks
	@mkdir -p $(4)
	$(call run_stage,$(1) abstract check,$(4)/check_abstract.log, \
	    env VIEW_DIR=$(2) VIEW_REPORT_DIR=$(3) $(LAYOUT_TOOL) flow/check_abstract.tcl)
	@grep -h "^PASS\|^FAIL\|^clock_to_output" $(4)/check_abstract.log
	$(call run_stage,$(1) logical netlist check,$(4)/check_logical.log, \
	    env VIEW_DIR=$(2) VIEW_REPORT_DIR=$(3) NETLIST_KIND=logical VIEW_PERIOD=$(5) $(LAYOUT_TOOL) flow/check_netlist.tcl)
	@grep -h "^PASS\|^FAIL" $(4)/check_logical.log
	$(call run_stage,$(1) physical netlist check,$(4)/check_physical.log, \
	    env VIEW_DIR=$(2) VIEW_REPORT_DIR=$(3) NETLIST_KIND=physical VIEW_PERIOD=$(5) $(LAYOUT_TOOL) flow/check_netlist.tcl)
	@grep -h "^PASS\|^FAIL" $(4)/check_physical.log
	$(call run_stage,$(1) GDS check,$(4)/check_gds.log, \
	    $(GDS_TOOL) -rd gds_file=$(2)/$(DESIGN).gds -rd top=$(DESIGN) -rd outline_width=$(call outline_value,outline_width) \
	    -rd outline_height=$(call outline_value,outline_height) -r flow/check_gds.py)
	@grep -h "^PASS\|^FAIL" $(4)/check_gds.log
endef

$(eval $(call view_rules,a0,$(A0_DB),$(A0_GDS),$(A0_PERIOD)))
$(eval $(call view_rules,b0,$(B0_DB),$(B0_GDS),$(B0_PERIOD)))
$(eval $(call view_rules,b1,$(B1_DB),$(B1_GDS),$(B0_PERIOD)))

.PHONY: views
views: views-a0 views-b0 views-b1

# ----------------------------------------------------------------------------
# Fault case of the read-back
# ----------------------------------------------------------------------------
# The checks must fail on A0's views with a pin left out of the abstract,
# the slow model as the fast one, a model from constraints with port
# drivers, a net left out of the slow parasitics, the shift constraints as
# the functional ones, the logical netlist as the physical one and a GDS
# cut short, which tests/cases/views_fault.tcl makes, and name each fault.
VIEW_FAULT_DIR := $(VIEWS_DIR)/fault
VIEW_FAULTS    := liberty_ss clock_to_output model_constraints_tt spef_ss sdc_func physical_cells_physical gds_read

# $(1) log, $(2) check command
must_fail = @if $(2) > $(1) 2>&1; then echo "views-fault: $(notdir $(1)) passed faulty views"; exit 1; fi

.PHONY: views-fault
views-fault: $(VIEWS_DIR)/a0/check.pass tests/cases/views_fault.tcl
	rm -rf $(VIEW_FAULT_DIR)
	tclsh tests/cases/views_fault.tcl $(VIEWS_DIR)/a0 $(VIEW_FAULT_DIR)
	$(call must_fail,$(VIEW_FAULT_DIR)/check_abstract.log, \
	    env VIEW_DIR=$(VIEW_FAULT_DIR) VIEW_REPORT_DIR=$(VIEW_FAULT_DIR)/reports $(LAYOUT_TOOL) flow/check_abstract.tcl)
	$(call must_fail,$(VIEW_FAULT_DIR)/check_logical.log, \
	    env VIEW_DIR=$(VIEW_FAULT_DIR) VIEW_REPORT_DIR=$(VIEW_FAULT_DIR)/reports NETLIST_KIND=logical \
	    VIEW_PERIOD=$(A0_PERIOD) $(LAYOUT_TOOL) flow/check_netlist.tcl)
	$(call must_fail,$(VIEW_FAULT_DIR)/check_physical.log, \
	    env VIEW_DIR=$(VIEW_FAULT_DIR) VIEW_REPORT_DIR=$(VIEW_FAULT_DIR)/reports NETLIST_KIND=physical \
	    VIEW_PERIOD=$(A0_PERIOD) $(LAYOUT_TOOL) flow/check_netlist.tcl)
	$(call must_fail,$(VIEW_FAULT_DIR)/check_gds.log, \
	    $(GDS_TOOL) -rd gds_file=$(VIEW_FAULT_DIR)/$(DESIGN).gds -rd top=$(DESIGN) \
	    -rd outline_width=$(call outline_value,outline_width) -rd outline_height=$(call outline_value,outline_height) \
	    -r flow/check_gds.py)
	@grep -h "^FAIL" $(VIEW_FAULT_DIR)/check_*.log
	@for check in $(VIEW_FAULTS); do \
	    grep -q "^FAIL $$check:" $(VIEW_FAULT_DIR)/check_*.log || { echo "views-fault: no failure of $$check"; exit 1; }; \
	done
	@echo "views-fault: the checks failed as they must"
