# ==============================================================================
# Makefile    Ouse-HRC build, checks and sign-off
# ==============================================================================

PROJECT_DIR := $(CURDIR)
SIGNOFF_CFG := signoff/ouse_hrc.toml
OUT         := build/signoff

include flow/flow.mk
include scripts/checks.mk
include flow/views.mk
include eco/final.mk
include eco/metal.mk
include eco/metal_checks.mk
include scripts/latency_bound.mk
include scripts/latency_worst.mk

.PHONY: all cases cases-check model-test bench bench-ci mutants coverage early feeds feeds-check layout-check picture ci drc-extra signoff clean

all: place

# ------------------------------------------------------------------------------
# Reference model and test cases
# ------------------------------------------------------------------------------

cases:
	python3 tests/gen_cases.py
	python3 tests/gen_cases.py --revision final --out tests/cases_final
	python3 tests/gen_cases.py --revision metal --out tests/cases_metal
	python3 tests/levels_cases.py --revision final --out tests/cases_final_levels
	python3 tests/levels_cases.py --revision metal --out tests/cases_metal_levels
	python3 tests/tails_cases.py --revision base --out tests/cases_tails
	python3 tests/tails_cases.py --revision final --out tests/cases_final_tails
	python3 tests/tails_cases.py --revision metal --out tests/cases_metal_tails

# The committed cases must be what the generators write now
CASE_FOLDERS = tests/cases tests/cases_final tests/cases_metal tests/cases_final_levels tests/cases_metal_levels \
               tests/cases_tails tests/cases_final_tails tests/cases_metal_tails

cases-check: cases
	git diff --exit-code --stat -- $(CASE_FOLDERS)
	test -z "$$(git status --porcelain -- $(CASE_FOLDERS))"

model-test:
	python3 -m pytest -q model

# ------------------------------------------------------------------------------
# Testbench, coverage and mutants through the sign-off command
# ------------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out $(OUT)/bench

bench-ci:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants,coverage --out $(OUT)/ci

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
# Routed layout
# ------------------------------------------------------------------------------

# Feed points of the IR-drop analysis at the assumed chip TopMetal2 straps.
# The committed table must be what the final layout gives now.
feeds: $(FLOW_DIR)/ouse_hrc_final.def
	python3 scripts/feed_points.py $< signoff/ouse_hrc.feeds.toml

feeds-check: feeds
	git diff --exit-code --stat -- signoff/ouse_hrc.feeds.toml

# Router violations, slack, loads, macros and supplies of the final layout
layout-check: eco
	signoff run $(SIGNOFF_CFG) --only placement,macros,grid,routing,antenna,slack,electrical --out $(OUT)/layout

# Layout pictures with the cells colored by unit, for the README and runs/
picture: $(FLOW_DIR)/ouse_hrc_final.def
	klayout -zz -r scripts/unit_picture.py -rd layout=$< \
	    -rd png=runs/layout_units.png -rd width=2400 -rd small=runs/layout.png -rd small_width=640

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_STEPS = model-test cases-check bench-ci place placed-timing check-floorplan check-floorplan-bad early layout-check feeds-check \
           equivalence equivalence-bad final-bench final-check-floorplan final-early final-equivalence \
           metal-bench metal-check-floorplan metal-check-floorplan-bad metal-scan-bad metal-early metal-equivalence \
           metal-enables-bad latency-worst latency-worst-bad gate-shift gate-shift-bad final-gate-shift metal-gate-shift

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# The kit's extra DRC rules
# ------------------------------------------------------------------------------

# The whole sign-off leaves the kit's extra DRC rules out at this size, as a
# release does. This runs the DRC check alone with them, from a copy of the
# configuration that differs only in that setting.
DRC_EXTRA_CFG = build/ouse_hrc_drc_extra.toml

drc-extra: eco
	mkdir -p build
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^include = /name = "ouse_hrc"\ninclude = /' \
	    $(SIGNOFF_CFG) > $(DRC_EXTRA_CFG)
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_CFG)
	signoff run $(DRC_EXTRA_CFG) --only drc -j 4 --out $(OUT)/drc_extra

# ------------------------------------------------------------------------------
# The kit's density rules
# ------------------------------------------------------------------------------

# The block has no metal fill, so the minimum densities are left to the
# chip's fill. A run fails only where a layer exceeds its maximum, which
# fill cannot mend, or where its report cannot be read.
DENSITY_DECK   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_PYTHON = $(or $(PYTHON_EXE),python3)
DENSITY        = build/density

# Density run of GDS $(1) into folder $(2). The deck exits 1 on any marker,
# so its status is left to the report, which needs every layer's line.
density_run = rm -rf $(2) && mkdir -p $(2) \
    && { $(DENSITY_PYTHON) $(DENSITY_DECK) --path=$(1) --topcell=ouse_hrc --run_dir=$(2)/run \
         --density_only --density_thr=2 > $(2)/run.log 2>&1 || true; } \
    && python3 scripts/density_report.py $(2)/run/*_density.log $(2)/run/*_density.lyrdb --out $(2)/report.txt

.PHONY: density final-density metal-density density-bad

density: eco
	$(call density_run,$(FLOW_DIR)/ouse_hrc_final.gds,$(DENSITY)/base)

final-density: final-layout
	$(call density_run,$(FINAL_DIR)/flow/ouse_hrc_final.gds,$(DENSITY)/final)

metal-density: metal-layout
	$(call density_run,$(FINAL_DIR)/flow/ouse_hrc_metal.gds,$(DENSITY)/metal)

# A layer over its maximum, a report cut short and a garbled line must each
# be refused
density-bad:
	test -f $(DENSITY)/base/report.txt || { echo "FAIL no report of make density to spoil"; exit 1; }
	rm -rf $(DENSITY)/bad && mkdir -p $(DENSITY)/bad
	log=$$(ls $(DENSITY)/base/run/*_density.log); markers=$$(ls $(DENSITY)/base/run/*_density.lyrdb); \
	sed 's/\(Metal2 *Density % = *\)[0-9.]*%/\161.00%/' $$log > $(DENSITY)/bad/over.log; \
	grep -v 'TopMetal2  *Density' $$log > $(DENSITY)/bad/cut.log; \
	sed 's/\(Metal3 *Density % = *\)[0-9.]*%/\1x%/' $$log > $(DENSITY)/bad/garbled.log; \
	! cmp -s $$log $(DENSITY)/bad/over.log && ! cmp -s $$log $(DENSITY)/bad/garbled.log; \
	status=0; \
	for case in over cut garbled; do \
	    if python3 scripts/density_report.py $(DENSITY)/bad/$$case.log $$markers --out $(DENSITY)/bad/$$case.txt \
	            > $(DENSITY)/bad/$$case.out; then echo "FAIL the $$case log was read"; status=1; \
	    else echo "PASS the $$case log was refused: $$(tail -1 $(DENSITY)/bad/$$case.out)"; fi; \
	done; \
	test $$status -eq 0

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# Every revision from the same checkout: the base with the project's own
# checks, the final revision on the base's frozen floorplan with its own,
# and the metal change on the final revision's routed layout with its own.
# The layouts are built first, one after the other, since each revision
# starts from the one before. Three lanes then run side by side: the base's
# and the metal change's sign-off runs, the final revision's sign-off run,
# and the own checks of all three, so that no more than two sign-off runs
# share the memory. Every step runs, and the target fails if any step
# failed. SIGNOFF_ARGS goes to every sign-off run, for example "--release".
FINAL_SIGNOFF_CFG := signoff/ouse_hrc_final.toml
SIGNOFF_ARGS      ?=
SIGNOFF_JOBS      ?= 5
SIGNOFF_LAYOUTS    = eco final-layout metal-layout metal-synth
SIGNOFF_LANE_1     = signoff-base signoff-metal
SIGNOFF_LANE_2     = final-check-floorplan signoff-final
SIGNOFF_LANE_3     = checks final-checks metal-checks metal-reset-check-bad metal-check-floorplan \
                     metal-check-floorplan-bad metal-scan-bad metal-enables-bad
SIGNOFF_STEPS      = $(SIGNOFF_LANE_1) $(SIGNOFF_LANE_2) $(SIGNOFF_LANE_3)

.PHONY: signoff-base signoff-final

signoff-base: eco
	signoff run $(SIGNOFF_CFG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(OUT)/full

signoff-final: final-layout
	signoff run $(FINAL_SIGNOFF_CFG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(OUT)/final

# One lane: its steps in order, each whatever the one before gave
signoff_lane = passed=0; failed=0; \
	for step in $(1); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff:
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUTS)
	mkdir -p $(OUT)
	@( $(call signoff_lane,$(SIGNOFF_LANE_1)) ) > $(OUT)/lane_1.log 2>&1 & one=$$!; \
	( $(call signoff_lane,$(SIGNOFF_LANE_2)) ) > $(OUT)/lane_2.log 2>&1 & two=$$!; \
	( $(call signoff_lane,$(SIGNOFF_LANE_3)) ) > $(OUT)/lane_3.log 2>&1 & three=$$!; \
	status=0; for lane in $$one $$two $$three; do wait $$lane || status=1; done; \
	cat $(OUT)/lane_1.log $(OUT)/lane_2.log $(OUT)/lane_3.log; \
	grep -h "^=== \|passed, " $(OUT)/lane_1.log $(OUT)/lane_2.log $(OUT)/lane_3.log; \
	test $$status -eq 0

clean:
	rm -rf build/flow build/signoff
