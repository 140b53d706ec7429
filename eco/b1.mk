# ============================================================================
# b1.mk
# B1 patched sources, synthesis, equivalence and function sign-off
# ============================================================================

# B1 changes the function of B0 in metal alone, so the committed RTL and
# model stay as B0 has them, and the change lives in the patches of eco/b1,
# which make applies to a copy of rtl/, model/ and tb/. Included after
# flow/flow.mk and eco/eco.mk, whose sources, digests and B0 period it reads.
B1_DIR          := $(BUILD_DIR)_b1
B1_SOURCE       := $(B1_DIR)/source
B1_SYNTH_DIR    := $(B1_DIR)/synth
B1_CONFIG       := signoff/bvh_encoder_b1.toml
B1_NETLIST      ?= $(B1_DIR)/eco/b1.v

# The testbench patch and its runs come later than the RTL patch, and each
# is taken once it exists.
B1_PATCHES      := eco/b1/rtl.patch $(wildcard eco/b1/model.patch eco/b1/tb.patch)
B1_PLUSARGS     := $(wildcard eco/b1/plusargs.txt)
B1_ORIGINALS    := $(sort $(shell find rtl model tb -type f))

# Source paths of the design description, pointed at the copy
b1_source        = $(patsubst rtl/%,$(B1_SOURCE)/rtl/%,$(patsubst model/%,$(B1_SOURCE)/model/%,$(patsubst tb/%,$(B1_SOURCE)/tb/%,$(1))))
B1_RTL_FILES    := $(call b1_source,$(RTL_FILES))
B1_RTL_INCLUDES := $(call b1_source,$(RTL_INCLUDES))

.PHONY: b1-source b1-synth b1-synth-equiv b1-equiv b1-function

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
$(B1_DIR)/source.sha256: FORCE
	$(call digest,$(B1_ORIGINALS) $(B1_PATCHES),$(B1_PATCHES))

# patch exits 1 on a rejected hunk, which stops make.
$(B1_SOURCE)/patched: $(B1_DIR)/source.sha256
	@rm -rf $(B1_SOURCE)
	@mkdir -p $(B1_SOURCE)
	cp -r rtl model tb $(B1_SOURCE)/
	for patch_file in $(B1_PATCHES); do \
	    echo "b1-source: $$patch_file"; \
	    patch -d $(B1_SOURCE) -p1 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	@touch $@

b1-source: $(B1_SOURCE)/patched

# ----------------------------------------------------------------------------
# B1 design description
# ----------------------------------------------------------------------------
# The A0 description with every source taken from the copy, core_clk at the
# B0 period as in B0's description, and the patched bench's own runs added.
B1_DESIGN := $(B1_DIR)/design.json

$(B1_DESIGN): $(DESIGN_JSON) $(B1_SOURCE)/patched $(B1_PLUSARGS) eco/b1.mk
	python3 -c 'import json, sys; \
	    source, target, copy, period_ps = sys.argv[1:5]; design = json.load(open(source)); \
	    moved = lambda paths: [f"{copy}/{path}" if path.split("/")[0] in ("rtl", "model", "tb") else path for path in paths or []]; \
	    design.update(files=moved(design.get("files")), inc=moved(design.get("inc"))); \
	    design["bench"].update({key: moved(design["bench"].get(key)) for key in ("files", "inc", "data")}); \
	    [clock.update(period_ns=float(period_ps) / 1000, target_ns=float(period_ps) / 1000) \
	     for clock in design["clocks"] if clock["port"] == "core_clk"]; \
	    design["bench"]["plusargs"] += [line.strip() for name in sys.argv[5:] for line in open(name) if line.strip()]; \
	    json.dump(design, open(target, "w"), indent=2)' $< $@ $(B1_SOURCE) $(B0_PERIOD) $(B1_PLUSARGS)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The A0 synthesis command, script and settings, on the copy's files
$(B1_SYNTH_DIR)/inputs.sha256: $(B1_SOURCE)/patched FORCE
	$(call digest,$(B1_RTL_FILES) $(SDC_FUNC) tools/synth.tcl,$(SYNTH) $(SYNTH_VT) $(CLOCK_GATE_BITS) $(B1_RTL_INCLUDES) $(RTL_DEFINES))

$(B1_SYNTH_DIR)/synth.v: $(B1_SYNTH_DIR)/inputs.sha256
	$(call run_stage,synth,$(B1_SYNTH_DIR)/synth.log, \
	    env DESIGN_TOP=$(DESIGN) DESIGN_MACROS="$(MACROS)" SYNTH_DIR=$(B1_SYNTH_DIR) SYNTH_VT="$(SYNTH_VT)" \
	    CLOCK_GATE_BITS=$(CLOCK_GATE_BITS) SYNTH_THREADS=$(TOOL_THREADS) RTL_FILES="$(B1_RTL_FILES)" \
	    RTL_INCLUDES="$(B1_RTL_INCLUDES)" RTL_DEFINES="$(RTL_DEFINES)" SDC_FILE=$(SDC_FUNC) $(SYNTH))
	@cat $(B1_SYNTH_DIR)/synth_counts.rpt

b1-synth: $(B1_SYNTH_DIR)/synth.v

# ----------------------------------------------------------------------------
# Equivalence to the patched RTL
# ----------------------------------------------------------------------------
# Both B1 proofs take the patched RTL and the hints of its synthesis.

# Patched synthesis
$(B1_DIR)/synth_equiv/equiv.pass: $(B1_SYNTH_DIR)/synth.v tools/equiv.sh
	$(call equiv_proof,$(B1_SYNTH_DIR)/synth.v,$(B1_DIR)/synth_equiv,$(B1_SYNTH_DIR),$(B1_RTL_FILES))

b1-synth-equiv: $(B1_DIR)/synth_equiv/equiv.pass

# B1 netlist with scan held off. The netlist is named by a variable, so
# the proof is redone when its name or its content changes.
$(B1_DIR)/equiv/inputs.sha256: $(B1_NETLIST) $(B1_SYNTH_DIR)/synth.v FORCE
	$(call digest,$(B1_NETLIST) $(B1_SYNTH_DIR)/synth.v tools/equiv.sh,$(B1_NETLIST))

$(B1_DIR)/equiv/equiv.pass: $(B1_DIR)/equiv/inputs.sha256
	$(call equiv_proof,$(B1_NETLIST),$(B1_DIR)/equiv,$(B1_SYNTH_DIR),$(B1_RTL_FILES))

b1-equiv: $(B1_DIR)/equiv/equiv.pass

# ----------------------------------------------------------------------------
# Function sign-off
# ----------------------------------------------------------------------------
b1-function: $(B1_DESIGN) macro-power-views
	signoff run $(B1_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/b1_function
