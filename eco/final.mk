# ==============================================================================
# final.mk    Final revision's RTL, layout, own checks and views
# ==============================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The copy lies inside the project, because sign-off reads the file list of
# a design description from the project's root
FINAL_DIR     ?= $(PROJECT_DIR)/build/final
FINAL_PREFIX   = $(patsubst $(PROJECT_DIR)/%,%,$(FINAL_DIR))
FINAL_PATCH    = $(PROJECT_DIR)/eco/final.patch
FINAL_MODULES  = $(wildcard $(PROJECT_DIR)/eco/*.sv)

.PHONY: final-rtl final-synth

# ------------------------------------------------------------------------------
# Patched RTL and design description
# ------------------------------------------------------------------------------

# The patch must apply with no fuzz and no rejected hunk, so that a change of
# the base at a patched line stops here rather than build something else.
# The copy is made in a staging folder of the make process's own, so that
# sign-off lanes running side by side do not share one, and only files whose
# content changed replace the old ones, so that the layout and its checks
# are not redone for an unchanged revision.
FINAL_STAGING := $(FINAL_DIR)/staging.$(shell echo $$PPID)

final-rtl:
	rm -rf $(FINAL_STAGING)
	mkdir -p $(FINAL_STAGING)
	cp -r $(PROJECT_DIR)/rtl $(FINAL_STAGING)/rtl
	cp $(PROJECT_DIR)/design.json $(FINAL_STAGING)/design.json
	cp $(FINAL_MODULES) $(FINAL_STAGING)/rtl/
	cd $(FINAL_STAGING) && patch -p1 -F0 --no-backup-if-mismatch --reject-file=- < $(FINAL_PATCH) \
	    || { rm -rf $(FINAL_STAGING); echo "eco/final.patch does not apply to the base"; exit 1; }
	mkdir -p $(FINAL_DIR)/rtl
	rsync -r --checksum --delete $(FINAL_STAGING)/rtl/ $(FINAL_DIR)/rtl/
	python3 -c 'import json, os, sys; \
	    path, root, prefix = sys.argv[1:]; \
	    design = json.load(open(path)); \
	    design["files"] = [os.path.join(prefix, name) for name in design["files"]]; \
	    design["bench"]["data"] = ["tests/cases_final"]; \
	    runs = [run + " +cases=tests/cases_final/" for run in design["bench"]["plusargs"]]; \
	    finals = [line.strip() for line in open(os.path.join(root, "tests/cases_final/runs.txt"))]; \
	    design["bench"]["plusargs"] = runs + [run + " +cases=tests/cases_final/" for run in finals]; \
	    missing = [name for name in design["files"] if not os.path.isfile(os.path.join(root, name))]; \
	    json.dump(design, open(path, "w"), indent=2); \
	    sys.exit("missing: " + " ".join(missing) if missing else 0)' \
	    $(FINAL_STAGING)/design.json $(PROJECT_DIR) $(FINAL_PREFIX)
	cmp -s $(FINAL_STAGING)/design.json $(FINAL_DIR)/design.json || cp $(FINAL_STAGING)/design.json $(FINAL_DIR)/design.json
	rm -rf $(FINAL_STAGING)

# ------------------------------------------------------------------------------
# Synthesis of the final revision in its own flow folder
# ------------------------------------------------------------------------------

# The flow reads file names relative to the description's folder, so the
# file list is handed to it whole.
final-synth: final-rtl
	cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile \
	    FLOW_DIR=$(FINAL_DIR)/flow DESIGN_JSON=$(FINAL_DIR)/design.json \
	    RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
	        $(FINAL_DIR)/design.json $(PROJECT_DIR))" \
	    $(FINAL_DIR)/flow/synth/ouse_hrc.v
	cat $(FINAL_DIR)/flow/synth/reports/synth_results.txt

# ------------------------------------------------------------------------------
# Layout of the final revision on the base's frozen floorplan
# ------------------------------------------------------------------------------

# The same floorplan scripts build the same outline, pins, macro placement
# and grid from the final revision's netlist.
FINAL_FLOW_ARGS = FLOW_DIR=$(FINAL_DIR)/flow DESIGN_JSON=$(FINAL_DIR)/design.json \
    CTS_BUF_LIST="sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" \
    RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
        $(FINAL_DIR)/design.json $(PROJECT_DIR))"

.PHONY: final-layout
# The base's setup margin of 0.1 ns left one row-select path 0.022 ns short
# at sign-off in the final revision's first layout, so its repair keeps 0.2.
final-layout: final-rtl $(FLOW_DIR)/ouse_hrc_floorplan.def
	cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(FINAL_FLOW_ARGS) \
	    SETUP_SLACK_MARGIN=0.2 place eco

# Floorplan, scan and utilization of the final revision, against its limit
# of 65%
.PHONY: final-check-floorplan
final-check-floorplan: final-layout
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py $(FINAL_DIR)/flow/ouse_hrc_placed.def --flow $(PROJECT_DIR)/flow
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py $(FINAL_DIR)/flow/ouse_hrc_final.def --flow $(PROJECT_DIR)/flow \
	    | grep -E '^(pass|MISS)  utilization' | tee $(FINAL_DIR)/utilization.txt
	grep -q '^pass  utilization' $(FINAL_DIR)/utilization.txt

# Constraints and taps of the final revision's placed design
.PHONY: final-early
final-early: final-layout
	cd $(PROJECT_DIR) && signoff run $(FINAL_SIGNOFF_CFG) --early $(FINAL_DIR)/flow/ouse_hrc_placed.def --out $(PROJECT_DIR)/build/signoff/final_early

# The final revision's testbench, against its own expectations
.PHONY: final-bench
final-bench: final-rtl
	cd $(PROJECT_DIR) && signoff run signoff/ouse_hrc_final.toml --only lock,design,bench --out $(PROJECT_DIR)/build/signoff/final_bench

# ------------------------------------------------------------------------------
# Own checks of the final revision
# ------------------------------------------------------------------------------

# The base's own checks run on the final revision's layout in a folder of
# their own. The bench runs of the idle power check read the final
# revision's expectations, or its rebuilt quads fail against the base's, and
# the bench files are named from the project's root, as sign-off reads them.
FINAL_CHECK_ARGS = $(FINAL_FLOW_ARGS) CHECKS=$(FINAL_DIR)/checks BENCH_CASES=tests/cases_final/ IDLE_POWER_MAX_MW=10.022 \
    BENCH_FILES="$$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["bench"]["files"]))' \
        $(FINAL_DIR)/design.json $(PROJECT_DIR))"

# The final revision's routed and synthesized netlists proved equal to the
# patched RTL
.PHONY: final-equivalence
final-equivalence: final-layout
	cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(FINAL_CHECK_ARGS) equivalence

# The reset check's bad case patches the base RTL, and the final revision
# adds no latency, so neither runs here. The other bad cases change the
# final revision's own netlist, layout or activity.
FINAL_CHECK_STEPS = scan-sim scan-sim-bad reset-check clock-check clock-check-bad \
                    idle-power idle-power-bad equivalence equivalence-bad

.PHONY: final-checks
final-checks: final-layout
	cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(FINAL_CHECK_ARGS) \
	    CHECK_STEPS="$(FINAL_CHECK_STEPS)" checks

# ------------------------------------------------------------------------------
# Hand-off views of the final revision
# ------------------------------------------------------------------------------

# The base's view rules and checks, on the final revision's routed layout
FINAL_ECO_RESULTS = $(FINAL_DIR)/flow/results/ihp-sg13g2/ouse_hrc/eco

.PHONY: final-views
final-views: final-layout
	cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(FINAL_FLOW_ARGS) \
	    VIEWS=$(FINAL_DIR)/views VIEWS_LAYOUT=$(FINAL_ECO_RESULTS) VIEWS_REVISION=final \
	    VIEWS_SOURCES="$(VIEWS_SOURCES) eco" base-views

# ------------------------------------------------------------------------------
# The kit's extra DRC rules on the final revision
# ------------------------------------------------------------------------------

# As make drc-extra does for the base, from a copy of the final revision's
# configuration that differs only in that setting
FINAL_DRC_EXTRA_CFG = build/ouse_hrc_final_drc_extra.toml

.PHONY: final-drc-extra
final-drc-extra: final-layout
	mkdir -p $(PROJECT_DIR)/build
	cd $(PROJECT_DIR) && sed -e 's/^extra_rules = false$$/extra_rules = true/' $(FINAL_SIGNOFF_CFG) > $(FINAL_DRC_EXTRA_CFG)
	cd $(PROJECT_DIR) && grep -q '^extra_rules = true$$' $(FINAL_DRC_EXTRA_CFG)
	cd $(PROJECT_DIR) && signoff run $(FINAL_DRC_EXTRA_CFG) --only drc -j 4 --out $(OUT)/final_drc_extra
