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
