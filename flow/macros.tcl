# ==============================================================================
# macros.tcl    Six rows of line buffer and ratio row SRAMs
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set sram  RM_IHPSG13_1P_512x64_c2_bm_bist

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Pins lie on the south edge of an unturned macro, so R0 faces them south and
# MX north. Each row lists its macros west to east as {line bank}, where the
# ratio row's banks are line "ratio".
set rows {
    N1  R0  {{0 even}     {1 even}     {2 even}}
    N2  MX  {{0 odd}      {1 odd}      {2 odd}}
    N3  R0  {{3 even}     {3 odd}      {ratio even}}
    S3  MX  {{4 even}     {4 odd}      {ratio odd}}
    S2  R0  {{5 odd}      {6 odd}      {7 odd}}
    S1  MX  {{5 even}     {6 even}     {7 even}}
}

# ------------------------------------------------------------------------------
# Macros by name
# ------------------------------------------------------------------------------

set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set name [$inst getName]
    if {![regexp {(even|odd)} $name -> bank]} {
        utl::error FLW 101 "SRAM $name is neither an even nor an odd bank"
    }
    if {[regexp {g_line\W*(\d+)} $name -> line]} {
        set key [list $line $bank]
    } elseif {[regexp {ratio} $name]} {
        set key [list ratio $bank]
    } else {
        utl::error FLW 102 "SRAM $name is neither a line buffer nor the ratio row"
    }
    if {[dict exists $found $key]} {
        utl::error FLW 103 "SRAMs [$inst getName] and [[dict get $found $key] getName] share the place $key"
    }
    dict set found $key $inst
}
if {[dict size $found] != 18} {
    utl::error FLW 104 "Found [dict size $found] of the 18 SRAMs"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set master [[ord::get_db] findMaster $sram]
set width  [$master getWidth]
set height [$master getHeight]

# Columns start on whole sites, with the western gap the wider one
set site [ord::microns_to_dbu 0.48]
set macro_gaps {170.0 80.0}
if {[info exists ::env(MACRO_GAPS_UM)]} {
    set macro_gaps $::env(MACRO_GAPS_UM)
}
set column_left [list [$core xMin]]
foreach gap_microns $macro_gaps {
    set step [expr {(($width + [ord::microns_to_dbu $gap_microns] + $site - 1) / $site) * $site}]
    lappend column_left [expr {[lindex $column_left end] + $step}]
}

# In each stack the outer row sits on the core edge, a channel separates it
# from the middle row, and the inner row stands back to back with the middle.
set channel [ord::microns_to_dbu 80.0]
set top     [$core yMax]
set floor   [$core yMin]
set bottom  [dict create \
    N1 [expr {$top - $height}] \
    N2 [expr {$top - 2 * $height - $channel}] \
    N3 [expr {$top - 3 * $height - $channel}] \
    S3 [expr {$floor + 2 * $height + $channel}] \
    S2 [expr {$floor + $height + $channel}] \
    S1 $floor]

foreach {row orient places} $rows {
    set y [dict get $bottom $row]
    foreach key $places x $column_left {
        set inst [dict get $found $key]
        place_macro -macro_name [$inst getName] -orientation $orient -exact \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        $inst setPlacementStatus LOCKED
        puts [format "Macro %-3s %-2s %-12s %s" $row $orient $key [$inst getName]]
    }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Cells keep clear of the pin edge, where hold buffers and the capture
# registers' wires need room to reach the pins, and a little clear elsewhere.
set keepout_pins  [ord::microns_to_dbu 8.0]
set keepout_sides [ord::microns_to_dbu 4.0]

dict for {key inst} $found {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set south $keepout_pins
        set north $keepout_sides
    } else {
        set south $keepout_sides
        set north $keepout_pins
    }
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $keepout_sides, [$core xMin])}] \
        [expr {max([$box yMin] - $south, [$core yMin])}] \
        [expr {min([$box xMax] + $keepout_sides, [$core xMax])}] \
        [expr {min([$box yMax] + $north, [$core yMax])}]
}

# ------------------------------------------------------------------------------
# Gaps between macro columns
# ------------------------------------------------------------------------------

# The capture registers' buses leave the channels through the gaps, and global
# routing overflowed at the gap mouths once the placer filled them. Two rows
# of every ten in a gap are open to cells. A partial blockage of 30% had given
# the global placer a share, but legalization took it as a full blockage and
# moved 1,300 cells up to 300 um to the gap mouths, with long wires and
# routing overflow there. The buses turn at both ends of each gap, so the last
# 30 um before the band and the channel's crossing, 20 um into the channel on
# either side, hold no cells.
set row_height    [[[lindex [$block getRows] 0] getSite] getHeight]
set open_rows     2
set period        [expr {10 * $row_height}]
set mouth         [ord::microns_to_dbu 30.0]
set channel_mouth [ord::microns_to_dbu 20.0]

foreach {stack_bottom stack_top} [list \
        [dict get $bottom S1] [expr {[dict get $bottom S3] + $height}] \
        [dict get $bottom N3] [expr {[dict get $bottom N1] + $height}]] {
    foreach gap {1 2} {
        set gap_left [expr {[lindex $column_left [expr {$gap - 1}]] + $width}]
        set gap_right [lindex $column_left $gap]
        set first_row [expr {[$core yMin] + (($stack_bottom - [$core yMin]) / $row_height) * $row_height}]
        for {set y $first_row} {$y < $stack_top} {incr y $period} {
            set blocked_bottom [expr {max($y + $open_rows * $row_height, $stack_bottom)}]
            set blocked_top    [expr {min($y + $period, $stack_top)}]
            if {$blocked_top > $blocked_bottom} {
                odb::dbBlockage_create $block $gap_left $blocked_bottom $gap_right $blocked_top
            }
        }
        if {$stack_top < [dict get $bottom N3]} {
            odb::dbBlockage_create $block $gap_left [expr {$stack_top - $mouth}] $gap_right $stack_top
            set channel_bottom [expr {[dict get $bottom S1] + $height}]
            set channel_top    [dict get $bottom S2]
        } else {
            odb::dbBlockage_create $block $gap_left $stack_bottom $gap_right [expr {$stack_bottom + $mouth}]
            set channel_bottom [expr {[dict get $bottom N2] + $height}]
            set channel_top    [dict get $bottom N1]
        }
        odb::dbBlockage_create $block [expr {$gap_left - $channel_mouth}] $channel_bottom \
            [expr {$gap_right + $channel_mouth}] $channel_top
    }
}
