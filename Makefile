# ==============================================================================
# Makefile    Ouse-HRC build, checks and sign-off
# ==============================================================================

PROJECT_DIR := $(CURDIR)
SIGNOFF_CFG := signoff/ouse_hrc.toml
OUT         := build/signoff

include flow/flow.mk

.PHONY: all cases model-test bench mutants coverage early eqcheck ci signoff views clean

all: place

# ------------------------------------------------------------------------------
# Reference model and test cases
# ------------------------------------------------------------------------------

cases:
	python3 tests/gen_cases.py

model-test:
	python3 -m pytest -q model

# ------------------------------------------------------------------------------
# Testbench, coverage and mutants through the sign-off command
# ------------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out $(OUT)/bench

mutants:
	signoff run $(SIGNOFF_CFG) --only mutants --out $(OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CFG) --only coverage --out $(OUT)/coverage

# ------------------------------------------------------------------------------
# Constraints on the placed design
# ------------------------------------------------------------------------------

early: $(FLOW_DIR)/ouse_hrc_placed.def
	signoff run $(SIGNOFF_CFG) --early $< --out $(OUT)/early

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

signoff: final
	signoff run $(SIGNOFF_CFG) --out $(OUT)/full

clean:
	rm -rf build/flow build/signoff
