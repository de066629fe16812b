# ==============================================================================
# tools.mk    Tools that run each step of the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
SYNTH_SCRIPT := $(PROJECT_DIR)/tools/synth.tcl
SYNTH_RUN     = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# The stock flow runs on the layout tool, which takes OpenROAD's commands
export OPENROAD_EXE := $(shell command -v laypnr)

# Congestion map after detailed placement, for the channel and gap widths
export POST_DETAIL_PLACE_TCL := $(PROJECT_DIR)/tools/hooks/routability.tcl

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

SIM_RUN   = poppy sim
EQUIV_RUN = eqcheck --config

# One testbench top in four states, with the SRAM views' functional model
SIM_TOP = $(SIM_RUN) --top $(1) --timescale 1ns/1ps --threads 4 -DFUNCTIONAL

# Reference of the RTL at word level, without the scan outputs that only the
# layout drives: $(call EQUIV_REF,LIBERTY FILES,OUTPUT,RTL FILES)
EQUIV_REF = $(SYNTH_TOOL) ref --top ouse_hrc --remove-port scan_out \
            $(addprefix --lib ,$(1)) --findings $(2).findings -o $(2) $(3)
EQUIV_JOB = $(PROJECT_DIR)/tools/eqcheck/job.yaml

# ------------------------------------------------------------------------------
# Own checks on the routed layout
# ------------------------------------------------------------------------------

# Sessions of the layout tool for extraction, clock arrivals and power
LAYOUT_RUN = $(OPENROAD_EXE) -threads 4 -exit -no_init

# Cell models without delays from the Liberty functions, for netlist
# simulation: $(call CELL_MODELS,LIBERTY FILE,OUTPUT)
CELL_MODELS = $(SYNTH_TOOL) models --lib $(1) -o $(2)

# Compiled two-state simulation with Verilator's options, for the activity
# files of the idle power check
VERILATE_RUN = poppy verilate
