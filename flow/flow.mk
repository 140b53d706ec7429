# ============================================================================
# flow.mk
# Make targets from RTL to the placed layout
# ============================================================================

ifndef TOOLS_MK
include tools/tools.mk
endif

DESIGN       := bvh_encoder
DESIGN_JSON  ?= design.json
BUILD_DIR    ?= build/$(DESIGN)
SDC_FUNC     := constraints/func.sdc
SDC_SHIFT    := constraints/shift.sdc
MACROS       := fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_256x256

SYNTH_DIR    := $(BUILD_DIR)/synth
FLOORPLAN_DIR := $(BUILD_DIR)/floorplan
PLACE_DIR    := $(BUILD_DIR)/place

# ----------------------------------------------------------------------------
# Sources from the design description
# ----------------------------------------------------------------------------
design_field = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; \
    value = [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else value; print(" ".join(value))')

RTL_FILES    ?= $(call design_field,files)
RTL_INCLUDES ?= $(call design_field,inc)
RTL_DEFINES  ?= $(call design_field,defines)
RTL_HEADERS  := $(foreach folder,$(RTL_INCLUDES),$(wildcard $(folder)/*.svh $(folder)/*.vh))

# The floorplan takes the lane count from the shared parameters.
PACKAGE_FILE := $(filter %/bvh_pkg.sv,$(RTL_FILES))

# ----------------------------------------------------------------------------
# Content digests
# ----------------------------------------------------------------------------
# A stage depends on the digest of its inputs, which is rewritten only when
# their content or the stage's command changes. Dates alone redo nothing.
# Each make writes its own temporary file, so that makes that run side by
# side in the sign-off can digest the same stage.
define digest
	@mkdir -p $(@D); new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE
FORCE:

# Runs a stage with its own log, and shows the end of the log on a failure.
define run_stage
	@echo "$(1): $(2)"
	@/usr/bin/time -f "$(1) wall_s %e peak_kb %M" -o $(2).time $(3) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	@cat $(2).time
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_VT ?= LVT RVT
CLOCK_GATE_BITS ?= 32

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call digest,$(RTL_FILES) $(RTL_HEADERS) $(SDC_FUNC) tools/synth.tcl,$(SYNTH) $(SYNTH_VT) $(CLOCK_GATE_BITS) $(RTL_INCLUDES) $(RTL_DEFINES))

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.sha256
	$(call run_stage,synth,$(SYNTH_DIR)/synth.log, \
	    env DESIGN_TOP=$(DESIGN) DESIGN_MACROS="$(MACROS)" SYNTH_DIR=$(SYNTH_DIR) SYNTH_VT="$(SYNTH_VT)" \
	    CLOCK_GATE_BITS=$(CLOCK_GATE_BITS) SYNTH_THREADS=$(TOOL_THREADS) RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	    RTL_DEFINES="$(RTL_DEFINES)" SDC_FILE=$(SDC_FUNC) $(SYNTH))
	@cat $(SYNTH_DIR)/synth_counts.rpt

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
FLOORPLAN_SCRIPTS := tools/layout_hooks.tcl $(addprefix flow/,setup.tcl settings.tcl floorplan.tcl tiles.tcl power.tcl scan.tcl \
                     pin_file.tcl) $(wildcard flow/outline.tcl flow/pins.tcl)

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/synth.v FORCE
	$(call digest,$(SYNTH_DIR)/synth.v $(PACKAGE_FILE) $(SDC_FUNC) $(FLOORPLAN_SCRIPTS),$(PNR))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	$(call run_stage,floorplan,$(FLOORPLAN_DIR)/floorplan.log, \
	    env STAGE_DIR=$(FLOORPLAN_DIR) NETLIST=$(SYNTH_DIR)/synth.v PACKAGE_FILE=$(PACKAGE_FILE) \
	    SDC_FILE=$(SDC_FUNC) $(PNR) flow/floorplan.tcl)
	@cat $(FLOORPLAN_DIR)/floorplan.rpt

$(FLOORPLAN_DIR)/floorplan.def $(FLOORPLAN_DIR)/outline.tcl: $(FLOORPLAN_DIR)/floorplan.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
PLACE_SCRIPTS := tools/layout_hooks.tcl $(addprefix flow/,setup.tcl settings.tcl place.tcl report.tcl scan.tcl spares.tcl tiles.tcl)

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call digest,$(FLOORPLAN_DIR)/floorplan.odb $(FLOORPLAN_DIR)/outline.tcl $(PACKAGE_FILE) $(SDC_FUNC) $(PLACE_SCRIPTS),$(PNR))

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.sha256
	@rm -f $(PLACE_DIR)/summary.rpt
	$(call run_stage,place,$(PLACE_DIR)/place.log, \
	    env STAGE_DIR=$(PLACE_DIR) INPUT_DB=$(FLOORPLAN_DIR)/floorplan.odb OUTLINE_FILE=$(FLOORPLAN_DIR)/outline.tcl \
	    PACKAGE_FILE=$(PACKAGE_FILE) SDC_FILE=$(SDC_FUNC) $(PNR) flow/place.tcl)
	@cat $(PLACE_DIR)/summary.rpt

$(PLACE_DIR)/place.def $(PLACE_DIR)/place.v: $(PLACE_DIR)/place.odb

# ----------------------------------------------------------------------------
# Clock tree, routing and the final views
# ----------------------------------------------------------------------------
CTS_DIR      := $(BUILD_DIR)/cts
ROUTE_DIR    := $(BUILD_DIR)/route
FINAL_DIR    := $(BUILD_DIR)/final
CTS_SCRIPTS  := tools/layout_hooks.tcl $(addprefix flow/,setup.tcl settings.tcl cts.tcl clock.tcl scan.tcl report.tcl tiles.tcl)
ROUTE_SCRIPTS := tools/layout_hooks.tcl $(addprefix flow/,setup.tcl settings.tcl route.tcl report.tcl tiles.tcl)
FINAL_SCRIPTS := tools/layout_hooks.tcl $(addprefix flow/,setup.tcl settings.tcl final.tcl report.tcl)

$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/place.odb FORCE
	$(call digest,$(PLACE_DIR)/place.odb $(SDC_FUNC) $(CTS_SCRIPTS),$(PNR))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha256
	@rm -f $(CTS_DIR)/summary.rpt
	$(call run_stage,cts,$(CTS_DIR)/cts.log, \
	    env STAGE_DIR=$(CTS_DIR) INPUT_DB=$(PLACE_DIR)/place.odb SDC_FILE=$(SDC_FUNC) $(PNR) flow/cts.tcl)
	@cat $(CTS_DIR)/summary.rpt

$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/cts.odb FORCE
	$(call digest,$(CTS_DIR)/cts.odb $(SDC_FUNC) $(ROUTE_SCRIPTS),$(PNR))

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha256
	@rm -f $(ROUTE_DIR)/summary.rpt
	$(call run_stage,route,$(ROUTE_DIR)/route.log, \
	    env STAGE_DIR=$(ROUTE_DIR) INPUT_DB=$(CTS_DIR)/cts.odb SDC_FILE=$(SDC_FUNC) $(PNR) flow/route.tcl)
	@cat $(ROUTE_DIR)/first_route.rpt $(ROUTE_DIR)/summary.rpt

$(FINAL_DIR)/inputs.sha256: $(ROUTE_DIR)/route.odb FORCE
	$(call digest,$(ROUTE_DIR)/route.odb $(SDC_FUNC) $(FINAL_SCRIPTS),$(PNR))

$(FINAL_DIR)/final.odb: $(FINAL_DIR)/inputs.sha256
	@rm -f $(FINAL_DIR)/summary.rpt
	$(call run_stage,final,$(FINAL_DIR)/final.log, \
	    env STAGE_DIR=$(FINAL_DIR) INPUT_DB=$(ROUTE_DIR)/route.odb SDC_FILE=$(SDC_FUNC) $(PNR) flow/final.tcl)
	@cat $(FINAL_DIR)/summary.rpt

$(FINAL_DIR)/final.def $(FINAL_DIR)/final.v: $(FINAL_DIR)/final.odb

# The GDS merge runs in KLayout with the flow's own merge script, where it
# lies. The technology file names the LEFs relative to the DEF's folder, so
# it is written there. The SRAMs have abstracts only and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3
STREAM_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS   := $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# Technology file for the DEFs of one folder
# $(1) technology file, $(2) folder of the DEF
stream_tech = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $(1) --lef-files $(STREAM_LEFS) --reference-dir $(2)

# GDS of a routed DEF
# $(1) DEF, $(2) technology file, $(3) GDS
define stream_gds
$(call run_stage,stream,$(dir $(3))stream.log, \
    env GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(DESIGN) \
    -rd in_def=$(1) -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$(3) \
    -rd tech_file=$(2) -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)
endef

$(FINAL_DIR)/stream.lyt: $(FINAL_DIR)/final.odb
	$(call stream_tech,$@,$(FINAL_DIR))

$(FINAL_DIR)/final.gds: $(FINAL_DIR)/final.def $(FINAL_DIR)/stream.lyt
	$(call stream_gds,$(FINAL_DIR)/final.def,$(FINAL_DIR)/stream.lyt,$@)

.PHONY: cts route final gds
cts: $(CTS_DIR)/cts.odb
route: $(ROUTE_DIR)/route.odb
final: $(FINAL_DIR)/final.odb
gds: $(FINAL_DIR)/final.gds

# ----------------------------------------------------------------------------
# Views and checks of the layout
# ----------------------------------------------------------------------------
$(PLACE_DIR)/place.png: $(PLACE_DIR)/place.def $(FLOORPLAN_DIR)/outline.tcl flow/picture.tcl flow/tiles.tcl
	env OUTLINE_FILE=$(FLOORPLAN_DIR)/outline.tcl PICTURE_DEF=$< PICTURE=$@ $(LAYOUT_TOOL) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

# The documents show the routed layout without its wires, so that macros,
# tiles, notch and pin groups stand out, small enough to keep the file small.
doc/layout.png: $(FINAL_DIR)/final.def $(FLOORPLAN_DIR)/outline.tcl flow/picture.tcl flow/tiles.tcl
	env OUTLINE_FILE=$(FLOORPLAN_DIR)/outline.tcl PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=700 \
	    $(LAYOUT_TOOL) flow/picture.tcl > $(FINAL_DIR)/doc_picture.log 2>&1

# Holds a DEF to the floorplan, scan and spare targets. A third argument
# replaces the A0 aim for the SLVT share, and none drops it. The spares are
# held to the A0 place stage's report, and SPARE_USED may name a file of the
# spares that a metal-only ECO used, one instance a line.
SPARE_REPORT ?= $(PLACE_DIR)/spares.rpt
SPARE_USED   ?=
check_layout = env OUTLINE_FILE=$(FLOORPLAN_DIR)/outline.tcl PACKAGE_FILE=$(PACKAGE_FILE) CHECK_DEF=$(1) CHECK_STAGE=$(2) \
    SPARE_REPORT=$(SPARE_REPORT) SPARE_USED=$(SPARE_USED) $(if $(3),CHECK_SLVT_AIM=$(3)) $(LAYOUT_TOOL) flow/check_floorplan.tcl

FAULT_DIR := $(BUILD_DIR)/faults

.PHONY: synth floorplan place early-def picture doc-picture check-floorplan check-floorplan-fault freeze-outline freeze-pins

synth: $(SYNTH_DIR)/synth.v
floorplan: $(FLOORPLAN_DIR)/floorplan.odb
place: $(PLACE_DIR)/place.odb
early-def: $(PLACE_DIR)/place.def
picture: $(PLACE_DIR)/place.png
doc-picture: doc/layout.png

check-floorplan: $(FLOORPLAN_DIR)/floorplan.def $(PLACE_DIR)/place.def
	$(call check_layout,$(FLOORPLAN_DIR)/floorplan.def,floorplan)
	$(call check_layout,$(PLACE_DIR)/place.def,place)

# The check must fail a floorplan with a flipped macro, a pin on a notch edge
# and a fifth of the cells removed, which tests/cases/floorplan_fault.tcl
# makes from the floorplan DEF, and name the four checks that these break.
# The moved pin also leaves its frozen box.
FAULT_CHECKS := utilization pin_sides macros frozen_pins

check-floorplan-fault: $(FLOORPLAN_DIR)/floorplan.def
	@mkdir -p $(FAULT_DIR)
	env SOURCE_DEF=$< FAULT_DEF=$(FAULT_DIR)/fault.def OUTLINE_FILE=$(FLOORPLAN_DIR)/outline.tcl \
	    $(LAYOUT_TOOL) tests/cases/floorplan_fault.tcl > $(FAULT_DIR)/fault.log 2>&1
	@if $(call check_layout,$(FAULT_DIR)/fault.def,floorplan) > $(FAULT_DIR)/check.log 2>&1; then \
	    echo "check-floorplan-fault: the check passed a faulty layout"; exit 1; \
	fi
	@grep FAIL $(FAULT_DIR)/check.log
	@for check in $(FAULT_CHECKS); do \
	    grep -q "^FAIL $$check:" $(FAULT_DIR)/check.log || { echo "check-floorplan-fault: no failure of $$check"; exit 1; }; \
	done
	@echo "check-floorplan-fault: the check failed as it must"

include tools/equiv.mk

# Freezes the outline at RTL freeze.
freeze-outline: $(FLOORPLAN_DIR)/outline.tcl
	{ echo "# ============================================================================"; \
	  echo "# outline.tcl"; echo "# Frozen outline of bvh_encoder"; \
	  echo "# ============================================================================"; echo; \
	  cat $<; } > flow/outline.tcl

# Freezes the signal pins of a floorplan database, by default this one's.
PIN_SOURCE_DB ?= $(FLOORPLAN_DIR)/floorplan.odb
PIN_SOURCE    ?= the floorplan of $(PIN_SOURCE_DB)
freeze-pins: $(PIN_SOURCE_DB)
	env PIN_SOURCE_DB=$(PIN_SOURCE_DB) PIN_SOURCE="$(PIN_SOURCE)" PIN_FILE=flow/pins.tcl $(PNR) flow/pin_file.tcl
