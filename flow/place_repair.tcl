# ==============================================================================
# place_repair.tcl    Setup repair of the placed design
# ==============================================================================

# The design-rule repair sizes gates for slew and load only. Setup is repaired
# here on the placement's wire estimates, before legalization, so that the
# clock tree starts from a placement that meets timing.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
