# ==============================================================================
# cts.tcl    Port budgets and timing repair behind the clock tree
# ==============================================================================

# Port delays count from the mean register clock arrival, which exists only
# now, so the constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
