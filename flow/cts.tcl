# ==============================================================================
# cts.tcl    SRAM clock branch, port budgets and timing repair
# ==============================================================================

source $::env(PROJECT_DIR)/flow/sram_clock.tcl

# ------------------------------------------------------------------------------
# SRAM clock branch
# ------------------------------------------------------------------------------

# One net for each column of six macros, each from its own root buffer at the
# pix_clk port. The tree builder balanced all 18 pins on one net to no better
# than 300 ps. The lead is set once the layout is routed, because the wires
# that cross a macro row detour through the gaps and come out up to 0.5 ns
# slower than estimated here.
set block    [ord::get_db_block]
set port     [$block findBTerm pix_clk]
set port_net [$port getNet]

set columns [dict create]
foreach pin [sram_clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend columns [lindex [[$iterm getInst] getLocation] 0] $iterm
}

set nets  {}
set index 0
foreach x [lsort -integer [dict keys $columns]] {
    set net  [odb::dbNet_create $block sram_clock_$index]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_root_$index]
    $net setSigType CLOCK
    [$root findITerm A] connect $port_net
    [$root findITerm X] connect $net
    foreach iterm [dict get $columns $x] {
        $iterm connect $net
    }
    $root setLocation [expr {[[$port getBBox] xMin] + ($index - 1) * [ord::microns_to_dbu 15.0]}] \
        [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu 20.0]}]
    $root setPlacementStatus PLACED
    lappend nets sram_clock_$index
    incr index
}

clock_tree_synthesis -clk_nets $nets -sink_clustering_enable -sink_clustering_size 8 \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16}

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# Port delays count from the mean register clock arrival, which exists only
# now, so the constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# SRAM lead, as estimated
# ------------------------------------------------------------------------------

estimate_parasitics -placement
sram_lead_report estimated

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
