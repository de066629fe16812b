# ==============================================================================
# floorplan.tcl    Die and core of ouse_hrc from the macro stacks
# ==============================================================================

# ------------------------------------------------------------------------------
# Macro stacks
# ------------------------------------------------------------------------------

set sram        [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_width  [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# Three macros a row, flush with the west core edge, and three rows in each
# stack. The channels lie between the pin edges of N1 and N2, and of S2 and S1.
# The western gap carries most of the line-buffer taps to the window, so it is
# the wider one. At 60 um each, global routing overflowed by 10,500 tracks,
# most of it in the western gaps (run R10).
set macro_gaps   {170.0 80.0}
if {[info exists ::env(MACRO_GAPS_UM)]} {
    set macro_gaps $::env(MACRO_GAPS_UM)
}
set channel      80.0
set stack_width  [expr {3 * $sram_width + [tcl::mathop::+ {*}$macro_gaps]}]
set stack_height [expr {3 * $sram_height + $channel}]

# The band between N3 and S3 holds ingress, FIFO, window and search. Its
# height sets the outline, one row at a time: 590 um gives 2.397 mm2 outside
# the stacks, which the routed base of the nine-row window fills to 59.9%
# (run R10).
set band 590.0
if {[info exists ::env(BAND_UM)]} {
    set band $::env(BAND_UM)
}

# ------------------------------------------------------------------------------
# Core and die
# ------------------------------------------------------------------------------

# CoreSite
set site_width 0.48
set row_height 3.78

set rows        [expr {round((2 * $stack_height + $band) / $row_height)}]
set core_height [expr {$rows * $row_height}]

# Margins hold the pins and are whole sites and rows
set margin_x [expr {40 * $site_width}]
set margin_y [expr {5 * $row_height}]

# The die is 1.6 times as wide as it is tall, and the east region takes the
# width that the stacks leave.
set aspect     1.6
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width  [expr {round($aspect * $die_height / 0.01) * 0.01}]
set sites      [expr {int(($die_width - 2 * $margin_x) / $site_width)}]
set core_width [expr {$sites * $site_width}]

set east_region [expr {$core_width - $stack_width}]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, east region %.1f um" \
    $die_width $die_height $core_width $core_height $east_region]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
