# ==============================================================================
# pdn.tcl    Power grid of ouse_hrc on Metal1, Metal5 and TopMetal1
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins. TopMetal2 is the chip's.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# Rails reach TopMetal1 through via stacks. Metal5 straps over the rows would
# cut the rails near them off from these stacks, so Metal5 carries supply only
# over the SRAMs. TopMetal1 steps 50.4 um, so that each gap between macros,
# 80 um or wider, holds a strap of each net for the rails that run through it.
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.00 -pitch 50.40 -offset 12.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# Each SRAM has its supplies on upright Metal4 pins (VDD! near the pin edge,
# VDDARRAY! and VSS! the full height). Metal5 stripes at a 20 um pitch cross
# all of them, two within the VDD! pins in either orientation. At 2 um width
# they took no TopVia1 under the 2 um TopMetal1 straps, so they are 3 um.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 3.00 -pitch 20.00 -offset 6.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
