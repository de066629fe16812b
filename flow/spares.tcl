# ==============================================================================
# spares.tcl    Spare cell clusters for metal-only changes
# ==============================================================================

# The flow sources this file inside a procedure, so what the procedures
# below read is global
set ::block [ord::get_db_block]
set core    [$::block getCoreArea]

# ------------------------------------------------------------------------------
# Regions from the macro placement
# ------------------------------------------------------------------------------

set srams {}
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [$inst getBBox] }
}
if {[llength $srams] != 18} {
    utl::error FLW 150 "Found [llength $srams] of the 18 SRAMs"
}

set middle      [expr {([$core yMin] + [$core yMax]) / 2}]
set stack_right [tcl::mathfunc::max {*}[lmap box $srams {$box xMax}]]
set north_rows  {}
set south_rows  {}
foreach box $srams {
    if {[$box yMin] > $middle} { lappend north_rows [$box yMin] } else { lappend south_rows [$box yMin] }
}
set north_rows  [lsort -integer -decreasing -unique $north_rows]
set south_rows  [lsort -integer -increasing -unique $south_rows]
set columns     [lsort -integer -increasing -unique [lmap box $srams {$box xMin}]]
set sram_width  [[lindex $srams 0] dx]
set sram_height [[lindex $srams 0] dy]

lassign $north_rows n1 n2 n3
lassign $south_rows s1 s2 s3

# Each region is {left bottom right top}
set regions [dict create \
    band [list [$core xMin] [expr {$s3 + $sram_height}] $stack_right $n3] \
    east [list $stack_right [$core yMin] [$core xMax] [$core yMax]] \
    cn   [list [$core xMin] [expr {$n2 + $sram_height}] $stack_right $n1] \
    cs   [list [$core xMin] [expr {$s1 + $sram_height}] $stack_right $s2]]

# Gaps between the macro columns, each cut by its channel into an inner
# segment next to the band and an outer one along row N1 or S1
foreach gap {w e} column {0 1} {
    set left  [expr {[lindex $columns $column] + $sram_width}]
    set right [lindex $columns [expr {$column + 1}]]
    dict set regions gap_${gap}n_inner [list $left $n3 $right [expr {$n2 + $sram_height}]]
    dict set regions gap_${gap}n_outer [list $left $n1 $right [$core yMax]]
    dict set regions gap_${gap}s_inner [list $left $s2 $right [expr {$s3 + $sram_height}]]
    dict set regions gap_${gap}s_outer [list $left [$core yMin] $right [expr {$s1 + $sram_height}]]
}

# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------

# Two rows, west to east, as {name master}. Flip-flops and the clock gate sit
# on the pix_clk tree and every other input is tied in its own cluster, at
# most eight inputs a tie cell, the kit's fanout limit (tielo_1 and tielo_2
# drive eight each).
set cluster_rows {
    {{dff_0 sg13g2_dfrbp_1} {dff_1 sg13g2_dfrbp_1} {clkgate_0 sg13g2_slgcp_1}
     {tiehi_0 sg13g2_tiehi} {tielo_0 sg13g2_tielo}}
    {{inv_0 sg13g2_inv_2} {inv_1 sg13g2_inv_2} {nand2_0 sg13g2_nand2_2} {nand2_1 sg13g2_nand2_2}
     {nor2_0 sg13g2_nor2_2} {nor2_1 sg13g2_nor2_2} {a21oi_0 sg13g2_a21oi_2} {o21ai_0 sg13g2_o21ai_1}
     {xor2_0 sg13g2_xor2_1} {mux2_0 sg13g2_mux2_2} {buf2_0 sg13g2_buf_2} {buf8_0 sg13g2_buf_8}
     {tielo_1 sg13g2_tielo} {tielo_2 sg13g2_tielo} {tielo_3 sg13g2_tielo}}
}

# Tie cell of each input, by cell and pin
set ties {
    dff_0     {D tielo_0 RESET_B tiehi_0}
    dff_1     {D tielo_0 RESET_B tiehi_0}
    clkgate_0 {GATE tielo_0 SCE tielo_0}
    inv_0     {A tielo_1}
    inv_1     {A tielo_1}
    nand2_0   {A tielo_1 B tielo_1}
    nand2_1   {A tielo_1 B tielo_1}
    nor2_0    {A tielo_1 B tielo_1}
    nor2_1    {A tielo_2 B tielo_2}
    a21oi_0   {A1 tielo_2 A2 tielo_2 B1 tielo_2}
    o21ai_0   {A1 tielo_2 A2 tielo_3 B1 tielo_3}
    xor2_0    {A tielo_3 B tielo_3}
    mux2_0    {A0 tielo_3 A1 tielo_3 S tielo_3}
    buf2_0    {A tielo_2}
    buf8_0    {A tielo_2}
}
set clocked {dff_0 CLK dff_1 CLK clkgate_0 CLK}

# The outer gap segments hold only the input buffers of the north and south
# pins and no register. Clocked clusters there drew the pix_clk tree into all
# four segments, and global routing then overflowed by 250 tracks more round
# the crossing of channel CN and the eastern gap, so their clusters are the
# second row alone, without flip-flops and clock gate.
set logic_only {gap_wn_outer gap_ws_outer gap_en_outer gap_es_outer}

set db         [ord::get_db]
set ::row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
set ::site       [[[lindex [$::block getRows] 0] getSite] getWidth]

set ::cluster_width 0
foreach row $cluster_rows {
    set width 0
    foreach cell $row { incr width [[$db findMaster [lindex $cell 1]] getWidth] }
    set ::cluster_width [expr {max($::cluster_width, $width)}]
}

# ------------------------------------------------------------------------------
# Free places
# ------------------------------------------------------------------------------

set ::taken {}
foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $srams {
    lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Row segments by their y, as {left right orient}
set ::row_segments [dict create]
foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend ::row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_orient {left right y} {
    if {![dict exists $::row_segments $y]} { return "" }
    foreach segment [dict get $::row_segments $y] {
        lassign $segment x0 x1 orient
        if {$x0 <= $left && $right <= $x1} { return $orient }
    }
    return ""
}

proc is_free {left bottom right top} {
    for {set y $bottom} {$y < $top} {incr y $::row_height} {
        if {[row_orient $left $right $y] eq ""} { return 0 }
    }
    foreach box $::taken {
        lassign $box x0 y0 x1 y1
        if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} { return 0 }
    }
    return 1
}

# The free place of a cluster nearest a centre inside a region, on whole rows
# and sites, by the distance along x and y
proc find_place {region cx cy rows} {
    lassign $region left bottom right top
    set core   [$::block getCoreArea]
    set width  $::cluster_width
    set height [expr {$rows * $::row_height}]
    set x0 [expr {[$core xMin] + (($cx - $width / 2 - [$core xMin]) / $::site) * $::site}]
    set y0 [expr {[$core yMin] + (($cy - $height / 2 - [$core yMin]) / $::row_height) * $::row_height}]
    set best {}
    set best_distance 0
    for {set dy 0} {$dy <= 200} {incr dy} {
        if {$best ne "" && $dy * $::row_height > $best_distance} break
        foreach y [lsort -unique [list [expr {$y0 + $dy * $::row_height}] [expr {$y0 - $dy * $::row_height}]]] {
            if {$y < $bottom || $y + $height > $top} continue
            set found 0
            for {set dx 0} {$dx <= 2000 && !$found} {incr dx} {
                set shift [expr {$dx * $::site}]
                if {$best ne "" && $shift + $dy * $::row_height > $best_distance} break
                foreach x [lsort -unique [list [expr {$x0 + $shift}] [expr {$x0 - $shift}]]] {
                    if {$x < $left || $x + $width > $right} continue
                    if {![is_free $x $y [expr {$x + $width}] [expr {$y + $height}]]} continue
                    set distance [expr {abs($x + $width / 2 - $cx) + abs($y + $height / 2 - $cy)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best [list $x $y]
                        set best_distance $distance
                    }
                    set found 1
                    break
                }
            }
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Cluster centres
# ------------------------------------------------------------------------------

# Clusters stand on a grid in each region, at the fewest points that keep
# every place of the region within the reach of a cluster centre, measured
# along x and y. In a gap the search moves each cluster to the nearest open
# rows.
set ::reach [ord::microns_to_dbu 250.0]

proc grid_of {region} {
    lassign $region left bottom right top
    set width  [expr {$right - $left}]
    set height [expr {$top - $bottom}]
    set best {}
    for {set columns 1} {$columns <= 64} {incr columns} {
        set spare_x [expr {$::reach - $width / (2.0 * $columns)}]
        if {$spare_x <= 0} continue
        set rows [expr {int(ceil($height / (2.0 * $spare_x)))}]
        if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows]
        }
    }
    lassign $best columns rows
    set centres {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend centres [list \
                [expr {$left + round(($column + 0.5) * $width / $columns)}] \
                [expr {$bottom + round(($row + 0.5) * $height / $rows)}]]
        }
    }
    return $centres
}

# ------------------------------------------------------------------------------
# Placement and ties
# ------------------------------------------------------------------------------

set clock_net [[$::block findBTerm pix_clk] getNet]
set count 0

dict for {name region} $regions {
    lassign $region left bottom right top
    set centres [grid_of $region]

    set rows_of_cluster [expr {$name in $logic_only ? [lrange $cluster_rows 1 1] : $cluster_rows}]
    set index 0
    foreach centre $centres {
        set place [find_place $region {*}$centre [llength $rows_of_cluster]]
        if {$place eq ""} {
            utl::error FLW 151 "No free place for a spare cluster in $name near $centre"
        }
        lassign $place x y
        lappend ::taken [list $x $y [expr {$x + $::cluster_width}] \
            [expr {$y + [llength $rows_of_cluster] * $::row_height}]]
        set prefix [format "spare_%s_%02d" $name $index]

        set cells [dict create]
        foreach cells_of_row $rows_of_cluster row_y [list $y [expr {$y + $::row_height}]] {
            set row_x $x
            set orient [row_orient $x [expr {$x + $::cluster_width}] $row_y]
            foreach cell $cells_of_row {
                lassign $cell kind master_name
                set master [$db findMaster $master_name]
                set inst [odb::dbInst_create $::block $master ${prefix}_$kind]
                $inst setOrient $orient
                $inst setLocation $row_x $row_y
                $inst setPlacementStatus LOCKED
                dict set cells $kind $inst
                incr row_x [$master getWidth]
            }
        }

        # Tie nets are named apart from their cells, which share a name
        # space with the nets in the netlist
        set nets {}
        foreach kind [dict keys $cells] {
            if {![string match tie* $kind]} continue
            set net [odb::dbNet_create $::block ${prefix}_[string map {tielo low tiehi high} $kind]]
            [[dict get $cells $kind] findITerm [expr {[string match tiehi* $kind] ? "L_HI" : "L_LO"}]] connect $net
            lappend nets $net
        }
        dict for {kind pins} $ties {
            if {![dict exists $cells $kind]} continue
            foreach {pin tie} $pins {
                [[dict get $cells $kind] findITerm $pin] connect \
                    [$::block findNet ${prefix}_[string map {tielo low tiehi high} $tie]]
            }
        }
        dict for {kind pin} $clocked {
            if {[dict exists $cells $kind]} { [[dict get $cells $kind] findITerm $pin] connect $clock_net }
        }

        # Resizing and buffer removal leave the unclocked cells and their ties
        # alone. The tree builder must reconnect the clock pins, so the
        # flip-flops and the clock gate are only fixed in place.
        foreach net $nets { $net setDoNotTouch 1 }
        dict for {kind inst} $cells {
            if {![dict exists $clocked $kind]} { $inst setDoNotTouch 1 }
        }

        incr index
        incr count
    }
    puts [format "Spare clusters %-14s %2d" $name $index]
}
puts "Spare clusters: $count, [format %.2f [ord::dbu_to_microns $::cluster_width]] um wide"
