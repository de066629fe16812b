# ==============================================================================
# config.mk    Flow settings of ouse_hrc on ihp-sg13g2
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM    = ihp-sg13g2
export DESIGN_NAME = ouse_hrc

export VERILOG_FILES       = $(RTL_FILES)
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/ouse_hrc.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/ouse_hrc.sdc

# Read again behind the clock tree, when SDC_FILE is no longer set
export LAYOUT_SDC = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# Timing views of the SRAM come from the flow's corrected copies
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS      = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS     = $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib

# Setup at the slow corner and hold at both, each with the SRAM last
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Die and core are derived from the macro stacks before the rows are made
export PRE_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scan_swap.tcl
export MAKE_TRACKS          = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL        = $(PROJECT_DIR)/flow/fastroute.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_TAPCELL_TCL     = $(PROJECT_DIR)/flow/spares.tcl
export PDN_TCL              = $(PROJECT_DIR)/flow/pdn.tcl

# Keep-outs round the macros are drawn by the macro script, and the channels
# and gaps are meant for cells, so the macro placer adds no halo of its own
export MACRO_PLACE_HALO = 0 0

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.66
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Setup is repaired at placement, on the placement's wire estimates
export POST_RESIZE_TCL       = $(PROJECT_DIR)/flow/place_repair.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too. Skew is bounded, or
# the tree builder spends it on timing. A fixed buffer distance made the
# pix_clk tree longer, so none is given. Left to choose its cells, the tree
# builder made the final revision's tree of buffers alone, whose two stages
# took 3.4 mW more than the base's inverters for 5% more sinks, so the final
# revision names its cells (eco/final.mk). Named cells gave the base's tree
# 1.3 mW more, so the base's are left to the tree builder.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST    ?=
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets \
                          -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.15 \
                          $(if $(strip $(CTS_BUF_LIST)),-buf_list "$(CTS_BUF_LIST)")

# The SRAM clock pins are taken off the register tree and get their own,
# earlier branch after it. Repair waits for the port budgets, which follow
# the tree.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts.tcl

# Hold into the SRAM inputs needs a margin at both corners. The margins on
# setup and load cover what extraction adds to the flow's wire estimates.
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.1
export CAP_MARGIN         = 30
export SLEW_MARGIN        = 30

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------

# Decap cells break rule M1.b once routed
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
