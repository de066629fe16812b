# ==============================================================================
# flow.mk    Synthesis and layout of ouse_hrc, stage by stage
# ==============================================================================

PROJECT_DIR ?= $(CURDIR)
include $(PROJECT_DIR)/tools/tools.mk

# The including Makefile keeps its own default goal
flow_default_goal := $(.DEFAULT_GOAL)

export PROJECT_DIR
export NUM_CORES = 8

FLOW_DIR    = $(PROJECT_DIR)/build/flow
RESULTS     = $(FLOW_DIR)/results/ihp-sg13g2/ouse_hrc/base
DESIGN_JSON ?= $(PROJECT_DIR)/design.json

# RTL in the order that design.json lists it, with paths from its folder
design_field = $(shell python3 -c 'import json, os, sys; root = os.path.dirname(os.path.abspath(sys.argv[1])); \
    print(" ".join(os.path.join(root, f) for f in json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' \
    $(DESIGN_JSON) $(1) 2>/dev/null)
export RTL_FILES        := $(call design_field,files)
export RTL_INCLUDE_DIRS := $(call design_field,inc)

# ------------------------------------------------------------------------------
# Sources by content
# ------------------------------------------------------------------------------

# A stage is redone when the content of a source that it reads changes, not
# its date, so that a new checkout beside a kept build folder redoes nothing.
# $(call by_content,FILES) stands for each file of the project by a stamp
# that holds its checksum and is written again only when the checksum
# changes. Files outside the project, and those under build/, keep their
# dates, since the kit does not change and the build writes its own files
# only when their content changes.
CONTENT_DIR = $(PROJECT_DIR)/build/content
content_name = $(patsubst $(PROJECT_DIR)/%,%,$(1))
by_content = $(foreach file,$(1),$(if $(filter /% build/%,$(call content_name,$(file))),$(file),\
    $(CONTENT_DIR)/$(call content_name,$(file)).sha256))

$(CONTENT_DIR)/%.sha256: content-check
	@mkdir -p $(@D)
	@sha256sum $(PROJECT_DIR)/$* | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Not phony, so that a stamp left unchanged keeps its date for what depends
# on it
content-check:

# The stock flow runs each stage unconditionally here, and this file decides
# what is stale. Synthesis outputs are marked old, so that no stage of the
# stock flow ever starts its own synthesis.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place placed-timing cts route final eco check-floorplan check-floorplan-bad

synth:     $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_place.odb $(FLOW_DIR)/ouse_hrc_placed.def
cts:       $(RESULTS)/4_cts.odb
route:     $(RESULTS)/5_route.odb
final:     $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
eco:       $(FLOW_DIR)/ouse_hrc_final.def $(FLOW_DIR)/ouse_hrc_final.gds

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------

# The kit's SRAM views give A_DOUT a capacitance limit of 6.4e-14 in a library
# whose unit is the picofarad, which no net can meet. The flow reads copies
# that hold the same 64 fF in picofarads, the end of the load tables.
export SRAM_VIEWS = $(FLOW_DIR)/kit
SRAM_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C, \
    $(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)

$(SRAM_VIEWS)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@.tmp
	grep -q 'max_capacitance : 0.064' $@.tmp && mv $@.tmp $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_DIR         = $(FLOW_DIR)/synth
export SYNTH_NETLIST     = $(SYNTH_DIR)/ouse_hrc.v
export SYNTH_STAGES_DIR  = $(SYNTH_DIR)/stages
export SYNTH_REPORTS_DIR = $(SYNTH_DIR)/reports

$(SYNTH_NETLIST): $(call by_content,$(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SCRIPT) $(PROJECT_DIR)/constraints/ouse_hrc.sdc) \
                  $(SRAM_LIBS)
	@test -n "$(RTL_FILES)" || { echo "No RTL files in $(DESIGN_JSON)"; exit 1; }
	rm -rf $(SYNTH_STAGES_DIR) && mkdir -p $(SYNTH_STAGES_DIR) $(SYNTH_REPORTS_DIR)
	$(ORFS) print-DESIGN_NAME print-SDC_FILE print-SLOW_LIB_FILES print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	    | sed -n 's/^\([A-Z_]*\): \(.*\)/export \1="\2"/p' > $(SYNTH_DIR)/kit.sh
	. $(SYNTH_DIR)/kit.sh && $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(PROJECT_DIR)/constraints/ouse_hrc.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# ------------------------------------------------------------------------------
# Floorplan, macros, pins, scan swap and power grid
# ------------------------------------------------------------------------------

FLOORPLAN_HOOKS = $(addprefix $(PROJECT_DIR)/flow/, \
    config.mk floorplan.tcl scan_swap.tcl tracks.tcl fastroute.tcl macros.tcl pins.tcl spares.tcl pdn.tcl)

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(call by_content,$(FLOORPLAN_HOOKS))
	$(ORFS) do-floorplan

# ------------------------------------------------------------------------------
# Placement and scan stitching
# ------------------------------------------------------------------------------

PLACE_HOOKS = $(PROJECT_DIR)/flow/scan_stitch.tcl $(PROJECT_DIR)/flow/place_repair.tcl $(POST_DETAIL_PLACE_TCL)

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(call by_content,$(PLACE_HOOKS))
	$(ORFS) do-place

$(FLOW_DIR)/ouse_hrc_placed.def: $(RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl \
	    > $(FLOW_DIR)/logs/write_placed_def.log 2>&1

# The floorplan as the final revision's layout starts from it
$(FLOW_DIR)/ouse_hrc_floorplan.def: $(RESULTS)/2_floorplan.odb $(call by_content,$(PROJECT_DIR)/flow/floorplan_def.tcl)
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit $(PROJECT_DIR)/flow/floorplan_def.tcl \
	    > $(FLOW_DIR)/logs/write_floorplan_def.log 2>&1

# Slack of the placed design under each mode's own constraints
placed-timing: $(RESULTS)/3_place.odb
	for mode in func shift; do \
	    $(ORFS) TIMING_MODE=$$mode RUN_SCRIPT=$(PROJECT_DIR)/flow/placed_timing.tcl \
	        RUN_LOG_NAME_STEM=3_6_placed_timing_$$mode run | grep '^placed ' || exit 1; \
	done

check-floorplan: $(FLOW_DIR)/ouse_hrc_placed.def
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py $< --flow $(PROJECT_DIR)/flow

# A placement that breaks the floorplan must be refused (exit status 1). The
# bad case holds too few cells to load its core, so the utilization item is
# shown to fail on the real placement held to a limit of 50%, the pin spacing
# on the real placement with one scan pin moved into the north-east corner of
# the die, and the spare cells with one band cluster removed and with one
# cell of channel CN moved into the band.
check-floorplan-bad: $(FLOW_DIR)/ouse_hrc_placed.def
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py $(PROJECT_DIR)/tests/cases/floorplan_bad/placed.def \
	    --flow $(PROJECT_DIR)/flow; test $$? -eq 1
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py $< --flow $(PROJECT_DIR)/flow --max-utilization 50 \
	    > $(FLOW_DIR)/check_floorplan_bad.log; status=$$?; grep '^MISS' $(FLOW_DIR)/check_floorplan_bad.log; \
	    test $$status -eq 1 && grep -q '^MISS  utilization' $(FLOW_DIR)/check_floorplan_bad.log
	sed '/^    - scan_in\[1\] + NET/,/FIXED/ s/FIXED ( [0-9]* /FIXED ( 3096400 /' $< > $(FLOW_DIR)/pin_in_corner.def
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py $(FLOW_DIR)/pin_in_corner.def --flow $(PROJECT_DIR)/flow \
	    > $(FLOW_DIR)/check_floorplan_pins.log; status=$$?; grep '^MISS' $(FLOW_DIR)/check_floorplan_pins.log; \
	    test $$status -eq 1 && grep -q '^MISS  pin spacing' $(FLOW_DIR)/check_floorplan_pins.log
	sed '/^COMPONENTS/,/^END COMPONENTS/ { /^    - spare_band_05_/d }' $< > $(FLOW_DIR)/spare_cluster_removed.def
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py $(FLOW_DIR)/spare_cluster_removed.def --flow $(PROJECT_DIR)/flow \
	    > $(FLOW_DIR)/check_floorplan_spare_count.log; status=$$?; grep '^MISS' $(FLOW_DIR)/check_floorplan_spare_count.log; \
	    test $$status -eq 1 && grep -q '^MISS  spare count' $(FLOW_DIR)/check_floorplan_spare_count.log \
	    && grep '^      band holds 25 clusters' $(FLOW_DIR)/check_floorplan_spare_count.log
	sed '/^    - spare_cn_03_nand2_0 / s/FIXED ( [0-9]* [0-9]* )/FIXED ( 1300000 950000 )/' $< > $(FLOW_DIR)/spare_moved.def
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py $(FLOW_DIR)/spare_moved.def --flow $(PROJECT_DIR)/flow \
	    > $(FLOW_DIR)/check_floorplan_spare_regions.log; status=$$?; grep '^MISS' $(FLOW_DIR)/check_floorplan_spare_regions.log; \
	    test $$status -eq 1 && grep -q '^MISS  spare regions' $(FLOW_DIR)/check_floorplan_spare_regions.log \
	    && grep '^      spare_cn_03_nand2_0 .* outside cn' $(FLOW_DIR)/check_floorplan_spare_regions.log

# Cell counts at the first synthesis and placement for several values of the
# size parameter, each in a flow folder of its own
DIRECTIONS_SWEEP = 4 8 12
DIRECTIONS_DIR   = $(PROJECT_DIR)/build/directions

.PHONY: directions
directions:
	mkdir -p $(DIRECTIONS_DIR)
	for count in $(DIRECTIONS_SWEEP); do \
	    $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile place FLOW_DIR=$(DIRECTIONS_DIR)/$$count \
	        SYNTH_PARAMETERS=NUM_DIRECTIONS=$$count > $(DIRECTIONS_DIR)/$$count.log 2>&1 || { tail -20 $(DIRECTIONS_DIR)/$$count.log; exit 1; }; \
	done
	python3 $(PROJECT_DIR)/scripts/size_sweep.py $(addprefix $(DIRECTIONS_DIR)/,$(DIRECTIONS_SWEEP))

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

CTS_HOOKS = $(addprefix $(PROJECT_DIR)/flow/, pre_cts.tcl sram_clock.tcl cts.tcl)

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call by_content,$(CTS_HOOKS))
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-route

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------

# The repair runs on a copy of the routed stage in its own variant, so that
# the stages before it are never redone for it.
ECO_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/ouse_hrc/eco

$(ECO_RESULTS)/5_route.odb: $(RESULTS)/5_route.odb $(call by_content,$(PROJECT_DIR)/flow/eco.tcl)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=eco do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco do-gds

# Sign-off reads the final layout under these names
$(FLOW_DIR)/ouse_hrc_final.def: $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.def $@

$(FLOW_DIR)/ouse_hrc_final.gds: $(ECO_RESULTS)/6_final.gds
	cp $< $@

.DEFAULT_GOAL := $(flow_default_goal)
