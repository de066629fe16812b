# ==============================================================================
# metal.mk    Metal change of the final revision: RTL, layout and checks
# ==============================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

METAL_DIR     ?= $(PROJECT_DIR)/build/metal
METAL_PREFIX   = $(patsubst $(PROJECT_DIR)/%,%,$(METAL_DIR))
METAL_PATCH    = $(PROJECT_DIR)/eco/metal.patch
METAL_STAGING := $(METAL_DIR)/staging.$(shell echo $$PPID)

.PHONY: metal-rtl metal-bench

# ------------------------------------------------------------------------------
# Patched RTL and design description
# ------------------------------------------------------------------------------

# The final revision's copy, with the metal change's patch applied after the
# final revision's one, again with no fuzz and no rejected hunk. The final
# revision's own copy in build/final is left as it is.
metal-rtl:
	rm -rf $(METAL_STAGING)
	mkdir -p $(METAL_STAGING)
	cp -r $(PROJECT_DIR)/rtl $(METAL_STAGING)/rtl
	cp $(PROJECT_DIR)/design.json $(METAL_STAGING)/design.json
	cp $(FINAL_MODULES) $(METAL_STAGING)/rtl/
	cd $(METAL_STAGING) && patch -p1 -F0 --no-backup-if-mismatch --reject-file=- < $(FINAL_PATCH) \
	    || { rm -rf $(METAL_STAGING); echo "eco/final.patch does not apply to the base"; exit 1; }
	cd $(METAL_STAGING) && patch -p1 -F0 --no-backup-if-mismatch --reject-file=- < $(METAL_PATCH) \
	    || { rm -rf $(METAL_STAGING); echo "eco/metal.patch does not apply to the final revision"; exit 1; }
	mkdir -p $(METAL_DIR)/rtl
	rsync -r --checksum --delete $(METAL_STAGING)/rtl/ $(METAL_DIR)/rtl/
	python3 -c 'import json, os, sys; \
	    path, root, prefix = sys.argv[1:]; \
	    design = json.load(open(path)); \
	    design["files"] = [os.path.join(prefix, name) for name in design["files"]]; \
	    design["bench"]["data"] = ["tests/cases_metal"]; \
	    runs = [run + " +cases=tests/cases_metal/" for run in design["bench"]["plusargs"]]; \
	    extra = [line.strip() for name in ("tests/cases_final/runs.txt", "tests/cases_metal/runs.txt") \
	             if os.path.isfile(os.path.join(root, name)) for line in open(os.path.join(root, name)) if line.strip()]; \
	    design["bench"]["plusargs"] = runs + [run + " +cases=tests/cases_metal/" for run in extra]; \
	    missing = [name for name in design["files"] if not os.path.isfile(os.path.join(root, name))]; \
	    json.dump(design, open(path, "w"), indent=2); \
	    sys.exit("missing: " + " ".join(missing) if missing else 0)' \
	    $(METAL_STAGING)/design.json $(PROJECT_DIR) $(METAL_PREFIX)
	cmp -s $(METAL_STAGING)/design.json $(METAL_DIR)/design.json || cp $(METAL_STAGING)/design.json $(METAL_DIR)/design.json
	rm -rf $(METAL_STAGING)

# ------------------------------------------------------------------------------
# Metal change of the final revision's routed layout
# ------------------------------------------------------------------------------

# The change runs in the final revision's flow folder, as a variant of its
# own that starts from the final revision's routed and filled database. No
# cell is placed or filled, so the stock flow's report and GDS steps follow.
METAL_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/ouse_hrc/metal
METAL_HOOKS   = $(PROJECT_DIR)/flow/metal_change.tcl $(PROJECT_DIR)/flow/metal_connections.tcl \
                $(PROJECT_DIR)/flow/metal_enables.tcl

$(METAL_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb $(METAL_HOOKS)
	mkdir -p $(METAL_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(METAL_RESULTS)/6_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_start.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=metal RUN_SCRIPT=$(PROJECT_DIR)/flow/metal_change.tcl RUN_LOG_NAME_STEM=6_0_metal run

$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=metal do-6_report

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=metal do-gds

$(FLOW_DIR)/ouse_hrc_metal.def: $(METAL_RESULTS)/6_final.odb
	cp $(METAL_RESULTS)/6_final.def $@

$(FLOW_DIR)/ouse_hrc_metal.gds: $(METAL_RESULTS)/6_final.gds
	cp $< $@

.PHONY: metal-route metal-layout
metal-route: $(FLOW_DIR)/ouse_hrc_metal.def $(FLOW_DIR)/ouse_hrc_metal.gds

metal-layout: final-layout
	cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(FINAL_FLOW_ARGS) metal-route

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of sign-off's netlist proof
# ------------------------------------------------------------------------------

METAL_FLOW_ARGS = FLOW_DIR=$(METAL_DIR)/flow DESIGN_JSON=$(METAL_DIR)/design.json \
    RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
        $(METAL_DIR)/design.json $(PROJECT_DIR))"

.PHONY: metal-synth
metal-synth: metal-rtl
	cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(METAL_FLOW_ARGS) \
	    $(METAL_DIR)/flow/synth/ouse_hrc.v
	cat $(METAL_DIR)/flow/synth/reports/synth_results.txt

# ------------------------------------------------------------------------------
# Own checks of the metal change
# ------------------------------------------------------------------------------

# The base's checks on the changed layout, with the patched RTL as the
# reference, the metal change's expectations for the bench runs, and the
# list of spares that the change took
METAL_LAYOUT   = $(FINAL_DIR)/flow/results/ihp-sg13g2/ouse_hrc/metal
METAL_DEF      = $(FINAL_DIR)/flow/ouse_hrc_metal.def
METAL_NETLIST  = $(METAL_LAYOUT)/6_final.v
METAL_USED     = $(METAL_LAYOUT)/spares_used.txt

METAL_CHECK_ARGS = $(METAL_FLOW_ARGS) CHECKS=$(METAL_DIR)/checks BENCH_CASES=tests/cases_metal/ IDLE_POWER_MAX_MW=10.031 \
    LAYOUT_RESULTS=$(METAL_LAYOUT) USED_SPARES=$(METAL_USED) \
    BENCH_FILES="$$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["bench"]["files"]))' \
        $(METAL_DIR)/design.json $(PROJECT_DIR))"

# The changed routed netlist and the patched RTL's synthesized netlist,
# proved equal to the RTL with both patches
.PHONY: metal-equivalence metal-equivalence-bad metal-checks
metal-equivalence: metal-layout metal-synth
	cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(METAL_CHECK_ARGS) equivalence

metal-equivalence-bad: metal-layout metal-synth
	cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(METAL_CHECK_ARGS) equivalence-bad

# The reset check's bad case patches the base RTL, and the change adds no
# latency, so neither runs here
METAL_CHECK_STEPS = scan-sim scan-sim-bad reset-check clock-check clock-check-bad \
                    idle-power idle-power-bad equivalence equivalence-bad

metal-checks: metal-layout metal-synth
	cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(METAL_CHECK_ARGS) \
	    CHECK_STEPS="$(METAL_CHECK_STEPS)" checks

# ------------------------------------------------------------------------------
# Testbench and sign-off of the metal change
# ------------------------------------------------------------------------------

METAL_SIGNOFF_CFG := signoff/ouse_hrc_metal.toml

# Constraints and taps of the changed layout, which places nothing of its own
.PHONY: metal-early
metal-early: metal-layout metal-rtl
	cd $(PROJECT_DIR) && signoff run $(METAL_SIGNOFF_CFG) --early $(METAL_DEF) --out $(PROJECT_DIR)/build/signoff/metal_early

metal-bench: metal-rtl
	cd $(PROJECT_DIR) && signoff run $(METAL_SIGNOFF_CFG) --only lock,design,bench --out $(PROJECT_DIR)/build/signoff/metal_bench

.PHONY: signoff-metal
signoff-metal: metal-layout metal-synth
	cd $(PROJECT_DIR) && signoff run $(METAL_SIGNOFF_CFG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(PROJECT_DIR)/build/signoff/metal


# ------------------------------------------------------------------------------
# Hand-off views and the kit's extra DRC rules
# ------------------------------------------------------------------------------

# The base's view rules and checks, on the changed layout
.PHONY: metal-views metal-drc-extra
metal-views: metal-layout
	cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(FINAL_FLOW_ARGS) \
	    VIEWS=$(METAL_DIR)/views VIEWS_LAYOUT=$(METAL_LAYOUT) VIEWS_REVISION=metal \
	    VIEWS_SOURCES="$(VIEWS_SOURCES) eco flow/metal_change.tcl flow/metal_connections.tcl flow/metal_enables.tcl" base-views

# As make drc-extra does for the base, from a copy of the metal change's
# configuration that differs only in that setting and in its name, so that
# it can run beside a whole sign-off of the metal change
METAL_DRC_EXTRA_CFG = build/ouse_hrc_metal_drc_extra.toml

metal-drc-extra: metal-layout
	mkdir -p $(PROJECT_DIR)/build
	cd $(PROJECT_DIR) && sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	    -e 's/^name    = "ouse_hrc_metal"$$/name    = "ouse_hrc_metal_drc_extra"/' $(METAL_SIGNOFF_CFG) > $(METAL_DRC_EXTRA_CFG)
	cd $(PROJECT_DIR) && grep -q '^extra_rules = true$$' $(METAL_DRC_EXTRA_CFG)
	cd $(PROJECT_DIR) && signoff run $(METAL_DRC_EXTRA_CFG) --only drc -j 4 --out $(OUT)/metal_drc_extra

# The last used flip-flop of the list with its reset pin back on its
# cluster's tie must leave its output unknown after reset, which the reset
# check must refuse
METAL_RESET_BAD = $(METAL_DIR)/checks/reset_bad

.PHONY: metal-reset-check-bad
metal-reset-check-bad: metal-layout $(MODELS)
	mkdir -p $(METAL_RESET_BAD)
	flop=$$(awk '$$1 == "cell" && $$2 ~ /_dff_[0-9]$$/ { name = $$2 } END { print name }' $(METAL_USED)); \
	sed "/^ sg13g2_dfrbp_1 $$flop (/ s/\.RESET_B([^)]*)/.RESET_B($${flop%_dff_*}_high_0)/" $(METAL_NETLIST) > $(METAL_RESET_BAD)/bad.v; \
	! cmp -s $(METAL_NETLIST) $(METAL_RESET_BAD)/bad.v || { echo "FAIL the bad case left the netlist unchanged"; exit 1; }; \
	if ( $(call reset_run,$(METAL_RESET_BAD)/bad.v,$(METAL_RESET_BAD),+plain_flops) ) > $(METAL_RESET_BAD)/run.log 2>&1; then \
	    tail -5 $(METAL_RESET_BAD)/run.log; echo "FAIL a used flip-flop without reset passed"; exit 1; fi; \
	grep -m 3 "ERROR" $(METAL_RESET_BAD)/run.log; \
	grep -q "$$flop.flop_probe: plain flip-flop output unknown" $(METAL_RESET_BAD)/run.log
	@echo "PASS the used flip-flop without reset was refused"

# ------------------------------------------------------------------------------
# Enable finder on cases that it must refuse
# ------------------------------------------------------------------------------

# On the final revision's routed database, after the shadow copy's enable as
# a case that must pass: a synchronizer stage, which loads in every cycle,
# the shadow copy of desat with a new value that it does not read, and the
# FIFO's read register, whose next state reads more inputs than the bound
# before any enable qualifies
METAL_ENABLES_BAD = $(METAL_DIR)/checks/enables_bad

metal_enable_case = PROJECT_DIR=$(PROJECT_DIR) STDCELL_LIB=$(word 1,$(SLOW_LIBS)) SRAM_LIB=$(word 2,$(SLOW_LIBS)) \
    ODB_FILE=$(FINAL_ECO_RESULTS)/6_final.odb REGISTER='$(1)' VALUES='$(2)' \
    $(LAYOUT_RUN) $(SCRIPTS)/metal_enables_case.tcl > $(METAL_ENABLES_BAD)/$(3).log 2>&1

metal_enable_refused = \
    if ( $(call metal_enable_case,$(1),$(2),$(3)) ); then \
        tail -3 $(METAL_ENABLES_BAD)/$(3).log; echo "FAIL the finder took an enable of $(2) into $(1)"; exit 1; fi; \
    grep -m 1 "FLW-$(4)" $(METAL_ENABLES_BAD)/$(3).log \
        || { tail -3 $(METAL_ENABLES_BAD)/$(3).log; echo "FAIL $(3) stopped without FLW-$(4)"; exit 1; }

.PHONY: metal-enables-bad
metal-enables-bad: final-layout
	mkdir -p $(METAL_ENABLES_BAD)
	$(call metal_enable_case,u_config.shadow[2],u_cdc_fifo.read_data[5],shadow) \
	    || { tail -3 $(METAL_ENABLES_BAD)/shadow.log; echo "FAIL the shadow copy's enable was not found"; exit 1; }
	grep "^Enable of" $(METAL_ENABLES_BAD)/shadow.log
	$(call metal_enable_refused,u_cdc_fifo.u_writer_ready_sync.second_stage,u_cdc_fifo.u_writer_ready_sync.first_stage,no_enable,0175)
	$(call metal_enable_refused,u_config.shadow[2],u_cdc_fifo.read_data[6],other_value,0174)
	$(call metal_enable_refused,u_cdc_fifo.read_data[12],u_cdc_fifo.g_word[0].stored[12],over_bound,0173)
	@echo "PASS the finder refused the three cases"

# ------------------------------------------------------------------------------
# Slack report of the change's paths
# ------------------------------------------------------------------------------

# Worst setup and hold through each used spare, and recovery and removal of
# the new flip-flops' resets, in both modes at the slow and fast corners. It
# is a report for the run record, and the sign-off command's slack check
# judges every path. It reads the snapshot and parasitics of make
# metal-checks.
METAL_PATHS = $(METAL_DIR)/checks/paths

metal_paths = PLATFORM_DIR=$(PLATFORM) DEF_FILE=$(METAL_DIR)/checks/results/6_final.def \
    SPEF_FILE=$(METAL_DIR)/checks/layout/ouse_hrc_$(1).spef SDC_FILE=$(PROJECT_DIR)/constraints/$(2).sdc \
    CORNER=$(1) MODE=$(2) STDCELL_LIB=$(word 1,$(3)) SRAM_LIB=$(word 2,$(3)) USED_SPARES=$(METAL_USED) \
    $(LAYOUT_RUN) $(SCRIPTS)/metal_paths.tcl > $(METAL_PATHS)/$(1)_$(2).log 2>&1 \
    || { tail -20 $(METAL_PATHS)/$(1)_$(2).log; exit 1; }; \
    sed -n '/^Metal change paths/,$$p' $(METAL_PATHS)/$(1)_$(2).log

.PHONY: metal-paths
metal-paths:
	test -f $(METAL_DIR)/checks/layout/ouse_hrc_slow.spef || { echo "make metal-checks first"; exit 1; }
	mkdir -p $(METAL_PATHS)
	$(call metal_paths,slow,func,$(SLOW_LIBS))
	$(call metal_paths,fast,func,$(FAST_LIBS))
	$(call metal_paths,slow,shift,$(SLOW_LIBS))
	$(call metal_paths,fast,shift,$(FAST_LIBS))

# Outside the final revision's own flow folder, the changed layout's files
# come from make metal-layout, so that the checks of eco/metal_checks.mk
# build it first in a fresh checkout
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(FINAL_DIR)/flow))
$(METAL_DEF) $(METAL_USED) $(METAL_NETLIST): metal-layout ;
endif

# ------------------------------------------------------------------------------
# Picture of the changed layout
# ------------------------------------------------------------------------------

# Cells colored by unit, as make picture draws the base, with the spares
# that the change takes marked
.PHONY: metal-picture
metal-picture: metal-layout
	klayout -zz -r $(PROJECT_DIR)/scripts/unit_picture.py -rd layout=$(METAL_DEF) \
	    -rd png=$(PROJECT_DIR)/runs/layout_metal.png -rd width=2400 -rd used=$(METAL_USED)
