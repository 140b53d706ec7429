# ============================================================================
# mutants.mk
# Gate check against the surviving gate and busy mutants
# ============================================================================

# Reads GATE_IDLE_DIR and gate_idle_run of tests/gate_idle/gate_idle.mk, so
# it is included after that file.
#
# Each target applies one mutant that sign-off's mutant run leaves alive to a
# copy of the RTL, and passes only when the gate check fails on that copy
# with exactly the listed kinds of error.
GATE_MUTANTS := gate-idle-mutant-1 gate-idle-mutant-2 gate-idle-mutant-3 gate-idle-mutant-4

.PHONY: gate-idle-mutants $(GATE_MUTANTS)

# Arbiter gate's test enable inverted
GATE_MUTANT_1_TEXT   := the arbiter gate's test enable inverted
GATE_MUTANT_1_FILE   := bvh_encoder.sv
GATE_MUTANT_1_EDIT   := /u_arb_gate (/,/);/ s/^\( *\.test_enable *\)(scan_en),$$/\1(~scan_en),/
GATE_MUTANT_1_ERRORS := arbiter gate closed in shift,arbiter gate open

# Arbiter gate's enable stuck at 1
GATE_MUTANT_2_TEXT   := the arbiter gate's enable stuck at 1
GATE_MUTANT_2_FILE   := bvh_encoder.sv
GATE_MUTANT_2_EDIT   := s/^\( *\.enable *((rec_valid != .0) | \)arb_busy),$$/\11'"'"'b1),/
GATE_MUTANT_2_ERRORS := arbiter gate open

# stall_event inverted in the arbiter's busy
GATE_MUTANT_3_TEXT   := stall_event inverted in the arbiter's busy
GATE_MUTANT_3_FILE   := out_arb.sv
GATE_MUTANT_3_EDIT   := s/^\( *| node_event | block_event | \)stall_event;$$/\1~stall_event;/
GATE_MUTANT_3_ERRORS := arbiter gate open

# Lane 1's collapse busy held at 0 but for its read and node terms. Every
# lane shares collapse.sv, so the edited line sets a flag in lane 1's
# instance alone by an upward hierarchical name, and only that instance loses
# the three terms.
GATE_MUTANT_4_TEXT   := lane 1's collapse busy held at 0
GATE_MUTANT_4_FILE   := collapse.sv
GATE_MUTANT_4_EDIT   := s/^\( *\)\(assign busy = \)\(state != IDLE || ready != 2.b00 || leaf_used != 5.d0\)\( || rd_valid || node_valid;\)$$/\1logic mutant_lane = 0; initial gen_lane[1].u_lane.u_collapse.mutant_lane = 1; \2(!mutant_lane \&\& (\3))\4/
GATE_MUTANT_4_ERRORS := lane 1 collapse not busy while it holds a treelet

gate-idle-mutants: $(GATE_MUTANTS)

# The kinds of error are the messages of the bench's ERROR lines up to their
# first comma, sorted and joined by commas.
$(GATE_MUTANTS): gate-idle-mutant-%:
	@rm -rf $(GATE_IDLE_DIR)/mutant_$*_rtl
	@mkdir -p $(GATE_IDLE_DIR)/mutant_$*_rtl
	@cp $(RTL_FILES) $(GATE_IDLE_DIR)/mutant_$*_rtl/
	@sed -i '$(GATE_MUTANT_$*_EDIT)' $(GATE_IDLE_DIR)/mutant_$*_rtl/$(GATE_MUTANT_$*_FILE)
	@if [ "$$(diff rtl/$(GATE_MUTANT_$*_FILE) $(GATE_IDLE_DIR)/mutant_$*_rtl/$(GATE_MUTANT_$*_FILE) | grep -c '^[<>]')" != 2 ]; then \
	    echo "FAIL $@: the line of $(GATE_MUTANT_$*_TEXT) was not found once" | tee $(GATE_IDLE_DIR)/mutant_$*.log; exit 1; \
	fi
	@diff rtl/$(GATE_MUTANT_$*_FILE) $(GATE_IDLE_DIR)/mutant_$*_rtl/$(GATE_MUTANT_$*_FILE) | grep '^[<>]'
	@start=$$(date +%s); \
	$(call gate_idle_run,$(addprefix $(GATE_IDLE_DIR)/mutant_$*_rtl/,$(notdir $(RTL_FILES)))) \
	    > $(GATE_IDLE_DIR)/mutant_$*.log 2>&1; \
	status=$$?; \
	grep -E '^(ERROR|GATE IDLE)' $(GATE_IDLE_DIR)/mutant_$*.log | head -6; \
	errors=$$(sed -n 's/^ERROR [0-9.]* ns, [^:]*: \([^,]*\).*/\1/p' $(GATE_IDLE_DIR)/mutant_$*.log | sort -u | paste -sd,); \
	listed=$$(echo "$$errors" | sed 's/,/, /g'); \
	if [ $$status -ne 0 ] && grep -q '^GATE IDLE FAIL' $(GATE_IDLE_DIR)/mutant_$*.log && \
	   [ "$$errors" = "$(GATE_MUTANT_$*_ERRORS)" ]; then \
	    result="PASS $@: the check failed on $(GATE_MUTANT_$*_TEXT) ($$listed)"; \
	else \
	    result="FAIL $@: the check did not fail on $(GATE_MUTANT_$*_TEXT) as listed ($$listed)"; \
	fi; \
	echo "$$result ($$(( $$(date +%s) - start )) s)" | tee -a $(GATE_IDLE_DIR)/mutant_$*.log; \
	case "$$result" in PASS*) ;; *) exit 1 ;; esac
