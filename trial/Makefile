# ==============================================================================
# Makefile    Trial synthesis of the final revision's added logic
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/tools.mk

TRIAL_DIR := $(PROJECT_DIR)/trial
BUILD     := $(PROJECT_DIR)/build/trial
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIB  := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: all synth margin base check check-bad clean

all: synth margin base check check-bad

# ------------------------------------------------------------------------------
# Settings shared with the block's synthesis
# ------------------------------------------------------------------------------

export NUM_CORES        = 4
export TECH_LEF         = $(PLATFORM)/lef/sg13g2_tech.lef
export SC_LEF           = $(PLATFORM)/lef/sg13g2_stdcell.lef
export RTL_INCLUDE_DIRS =

# ------------------------------------------------------------------------------
# Trial logic, at the period and at 80% of it
# ------------------------------------------------------------------------------

TRIAL_RTL = $(PROJECT_DIR)/rtl/hrc_pkg.sv \
            $(addprefix $(TRIAL_DIR)/, hrc_trial_pkg.sv hrc_luma_slope.sv \
                hrc_luma_propagate.sv hrc_extrapolate.sv hrc_final_trial.sv)
TRIAL_SDC = $(TRIAL_DIR)/hrc_final_trial.sdc

synth:  $(BUILD)/synth/timing.rpt
margin: $(BUILD)/margin/timing.rpt

# The netlists are kept for timing and inspection
.PRECIOUS: $(BUILD)/%/hrc_final_trial.v

# A margin build that meets shows that every stage fits in 80% of the period
$(BUILD)/margin/%: export TRIAL_PERIOD = 6.274

$(BUILD)/%/hrc_final_trial.v: export DESIGN_NAME       = hrc_final_trial
$(BUILD)/%/hrc_final_trial.v: export RTL_FILES         = $(TRIAL_RTL)
$(BUILD)/%/hrc_final_trial.v: export SDC_FILE          = $(TRIAL_SDC)
$(BUILD)/%/hrc_final_trial.v: export SLOW_LIB_FILES    = $(SLOW_LIB)
$(BUILD)/%/hrc_final_trial.v: export ADDITIONAL_LEFS   =
$(BUILD)/%/hrc_final_trial.v: export SYNTH_STAGES_DIR  = $(@D)/stages
$(BUILD)/%/hrc_final_trial.v: export SYNTH_REPORTS_DIR = $(@D)/reports
$(BUILD)/%/hrc_final_trial.v: export SYNTH_NETLIST     = $@
$(BUILD)/%/hrc_final_trial.v: $(TRIAL_RTL) $(TRIAL_SDC) $(SYNTH_SCRIPT)
	rm -rf $(SYNTH_STAGES_DIR) && mkdir -p $(SYNTH_STAGES_DIR) $(SYNTH_REPORTS_DIR)
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(SYNTH_REPORTS_DIR)/synth_results.txt

# Static timing of the netlist with the slow Liberty, ideal clock and no wires
$(BUILD)/%/timing.rpt: $(BUILD)/%/hrc_final_trial.v $(TRIAL_DIR)/timing.tcl $(TRIAL_SDC)
	SLOW_LIB=$(SLOW_LIB) NETLIST=$< SDC_FILE=$(TRIAL_SDC) \
	    $(LAYOUT_RUN) $(TRIAL_DIR)/timing.tcl > $@.tmp 2>&1
	grep -q '^worst slack max' $@.tmp && mv $@.tmp $@
	grep '^stage\|^worst slack\|^tns' $@

# ------------------------------------------------------------------------------
# Gradient and gain loop against the model, in simulation
# ------------------------------------------------------------------------------

BENCH_RTL = $(PROJECT_DIR)/rtl/hrc_pkg.sv \
            $(addprefix $(TRIAL_DIR)/, hrc_trial_pkg.sv hrc_luma_propagate.sv hrc_luma_propagate_tb.sv)
CHECK_DIR = $(BUILD)/check

check:
	mkdir -p $(CHECK_DIR)
	python3 $(TRIAL_DIR)/propagate_vectors.py > $(CHECK_DIR)/vectors.txt
	cd $(CHECK_DIR) && $(call SIM_TOP,hrc_luma_propagate_tb) $(BENCH_RTL) \
	    +vectors=$(CHECK_DIR)/vectors.txt > $(CHECK_DIR)/check.log 2>&1 || { tail -20 $(CHECK_DIR)/check.log; exit 1; }
	grep 'propagation check' $(CHECK_DIR)/check.log
	grep -q 'propagation check passed' $(CHECK_DIR)/check.log

# Spoiled expectations must be refused (exit status 1)
check-bad:
	mkdir -p $(CHECK_DIR)
	python3 $(TRIAL_DIR)/propagate_vectors.py --corrupt 97 > $(CHECK_DIR)/vectors_bad.txt
	cd $(CHECK_DIR) && $(call SIM_TOP,hrc_luma_propagate_tb) $(BENCH_RTL) \
	    +vectors=$(CHECK_DIR)/vectors_bad.txt > $(CHECK_DIR)/check_bad.log 2>&1; test $$? -eq 1
	grep 'propagation check' $(CHECK_DIR)/check_bad.log

# ------------------------------------------------------------------------------
# Base design, synthesized the same way for the area ratio
# ------------------------------------------------------------------------------

BASE_RTL  = $(shell python3 -c 'import json, sys; print(" ".join("$(PROJECT_DIR)/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
            $(PROJECT_DIR)/design.json)
BASE_OUT  = $(BUILD)/base
SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIB  = $(BUILD)/kit/$(SRAM_NAME)_slow_1p08V_125C.lib

base: $(BASE_OUT)/ouse_hrc.v

# The kit's SRAM view states its A_DOUT limit in the wrong unit, corrected
# here as for the block's own synthesis
$(SRAM_LIB): $(PLATFORM)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@.tmp
	grep -q 'max_capacitance : 0.064' $@.tmp && mv $@.tmp $@

$(BASE_OUT)/ouse_hrc.v: export DESIGN_NAME       = ouse_hrc
$(BASE_OUT)/ouse_hrc.v: export RTL_FILES         = $(BASE_RTL)
$(BASE_OUT)/ouse_hrc.v: export SDC_FILE          = $(PROJECT_DIR)/constraints/ouse_hrc.sdc
$(BASE_OUT)/ouse_hrc.v: export SLOW_LIB_FILES    = $(SLOW_LIB) $(SRAM_LIB)
$(BASE_OUT)/ouse_hrc.v: export ADDITIONAL_LEFS   = $(PLATFORM)/lef/$(SRAM_NAME).lef
$(BASE_OUT)/ouse_hrc.v: export SYNTH_STAGES_DIR  = $(BASE_OUT)/stages
$(BASE_OUT)/ouse_hrc.v: export SYNTH_REPORTS_DIR = $(BASE_OUT)/reports
$(BASE_OUT)/ouse_hrc.v: export SYNTH_NETLIST     = $@
$(BASE_OUT)/ouse_hrc.v: $(BASE_RTL) $(PROJECT_DIR)/constraints/ouse_hrc.sdc $(SYNTH_SCRIPT) $(SRAM_LIB)
	rm -rf $(SYNTH_STAGES_DIR) && mkdir -p $(SYNTH_STAGES_DIR) $(SYNTH_REPORTS_DIR)
	$(SYNTH_RUN) > $(BASE_OUT)/synth.log 2>&1 || { tail -20 $(BASE_OUT)/synth.log; exit 1; }
	cat $(SYNTH_REPORTS_DIR)/synth_results.txt

clean:
	rm -rf $(BUILD)
