# ============================================================================
# Makefile
# Build, checks and sign-off of bvh_encoder
# ============================================================================

include tools/tools.mk
include flow/flow.mk

CONFIG      := signoff/bvh_encoder.toml
SIGNOFF_DIR := build/signoff
SIGNOFF_J   ?= 4

.PHONY: all ci sim equiv signoff signoff-function signoff-early signoff-slack

all: place

# ----------------------------------------------------------------------------
# Checks on every landing
# ----------------------------------------------------------------------------
ci:
	bash tests/ci.sh

signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_DIR)/function

signoff-early: $(PLACE_DIR)/place.def
	signoff run $(CONFIG) --early $< --out $(SIGNOFF_DIR)/early

equiv: $(EQUIV_PASS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
signoff-slack: $(FINAL_DEF)
	signoff run $(CONFIG) -j $(SIGNOFF_J) --only slack,electrical --out $(SIGNOFF_DIR)/slack

signoff: $(FINAL_DEF)
	signoff run $(CONFIG) -j $(SIGNOFF_J)
