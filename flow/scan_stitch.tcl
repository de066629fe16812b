# ==============================================================================
# scan_stitch.tcl    Sixteen scan chains stitched by placement
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

# The instance or port that drives a net, looking through buffers and, with
# through_gates, through clock gates. Returns {kind object}.
proc source_of {net {through_gates 0}} {
    if {$net eq "NULL"} { return {none {}} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            return [source_of [[$inst findITerm A] getNet] $through_gates]
        }
        if {$through_gates && $master eq "sg13g2_slgcp_1"} {
            return [source_of [[$inst findITerm CLK] getNet] $through_gates]
        }
        return [list cell $inst]
    }
    return {none {}}
}

# ------------------------------------------------------------------------------
# Scan flip-flops by clock
# ------------------------------------------------------------------------------

set clock_of [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    lassign [source_of [[$inst findITerm CLK] getNet] 1] kind root
    if {$kind ne "port" || $root ni {pix_clk rx_clk}} {
        utl::error FLW 130 "Scan flip-flop [$inst getName] is not clocked from pix_clk or rx_clk"
    }
    dict set clock_of $inst $root
}

# ------------------------------------------------------------------------------
# Synchronizer pairs
# ------------------------------------------------------------------------------

# A first stage takes its D from the other clock or from a tie cell. It is
# kept next to the second stage that it feeds, so that no chain ends on it
# and its output reaches nothing but that stage.
set second_of    [dict create]
set first_of     [dict create]
set first_stages [dict create]
dict for {inst clock} $clock_of {
    lassign [source_of [[$inst findITerm D] getNet]] kind source
    if {$kind ne "cell"} continue
    set foreign [expr {[dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock}]
    set tied    [string match sg13g2_tie* [[$source getMaster] getName]]
    if {!$foreign && !$tied} continue

    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set next [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
    if {$next ne "" && [[[lindex $loads 0] getMTerm] getName] eq "D" \
            && [dict exists $clock_of $next] && [dict get $clock_of $next] eq $clock} {
        dict set second_of $inst $next
        dict set first_of  $next $inst
        dict set first_stages $inst 1
    } elseif {$foreign} {
        utl::warn FLW 131 "[$inst getName] takes the other clock but feeds more than one second stage"
        dict set first_stages $inst 1
    }
}

# Units of one flip-flop or of a synchronizer pair, with the place of the first
set units {pix_clk {} rx_clk {}}
dict for {inst clock} $clock_of {
    if {[dict exists $first_of $inst]} continue
    set members [list $inst]
    if {[dict exists $second_of $inst]} { lappend members [dict get $second_of $inst] }
    lassign [$inst getLocation] x y
    dict lappend units $clock [list $x $y $members]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# A flip-flop without a reset has its RESET_B tied high
proc has_reset {inst} {
    lassign [source_of [[$inst findITerm RESET_B] getNet]] kind source
    if {$kind eq "port"} {
        return 1
    }
    return [expr {$kind eq "cell" && ![string match sg13g2_tie* [[$source getMaster] getName]]}]
}

# Orders units down the west half of their area and back up the east half,
# in bands of 20 um that alternate direction, so a chain starts and ends near
# the scan ports on the north edge.
proc snake {units first_stages} {
    set band  [ord::microns_to_dbu 20.0]
    set units [lsort -integer -index 0 $units]
    set half  [expr {[llength $units] / 2}]
    set order {}
    foreach part [list [lrange $units 0 [expr {$half - 1}]] [lrange $units $half end]] \
            downward {1 0} {
        set rows [dict create]
        foreach unit $part { dict lappend rows [expr {[lindex $unit 1] / $band}] $unit }
        set keys [lsort -integer [dict keys $rows]]
        if {$downward} { set keys [lreverse $keys] }
        set east 1
        foreach key $keys {
            set row [lsort -integer -index 0 [dict get $rows $key]]
            if {!$east} { set row [lreverse $row] }
            lappend order {*}$row
            set east [expr {!$east}]
        }
    }
    return $order
}

# Chain 0 holds every rx_clk flip-flop. The pix_clk units are cut by x into
# fifteen strips of nearly equal flip-flop counts, chains 1 to 15 west to east.
set chains [list [snake [dict get $units rx_clk] $first_stages]]

set pix   [lsort -integer -index 0 [dict get $units pix_clk]]
set total 0
foreach unit $pix { incr total [llength [lindex $unit 2]] }
set strip {}
set count 0
set chain 1
foreach unit $pix {
    lappend strip $unit
    incr count [llength [lindex $unit 2]]
    if {$count >= $chain * $total / 15.0 && $chain < 15} {
        lappend chains [snake $strip $first_stages]
        set strip {}
        incr chain
    }
}
lappend chains [snake $strip $first_stages]

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

# Every chain ends on a flip-flop with a reset and outside any synchronizer,
# so that scan_out is known once the block is reset. The unit nearest to the end
# of the snake is moved there. Most pipeline registers have no reset, so a
# strip without one borrows the nearest from a chain of the same clock that
# has two or more.
proc tail_candidates {order first_stages} {
    set found {}
    set index 0
    foreach unit $order {
        set last [lindex $unit 2 end]
        if {[llength [lindex $unit 2]] == 1 && [has_reset $last] && ![dict exists $first_stages $last]} {
            lappend found $index
        }
        incr index
    }
    return $found
}

proc distance {unit other} {
    return [expr {abs([lindex $unit 0] - [lindex $other 0]) + abs([lindex $unit 1] - [lindex $other 1])}]
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set end   [lindex $order end]
    set best  {}
    set others {}
    if {$chain != 0} {
        for {set other 1} {$other < [llength $chains]} {incr other} {
            if {$other != $chain} {
                lappend others $other
            }
        }
    }
    foreach donor [concat [list $chain] $others] {
        set candidates [tail_candidates [lindex $chains $donor] $first_stages]
        if {$donor != $chain} {
            # A donor keeps its own end
            if {[llength $candidates] < 2} continue
            set candidates [lsearch -all -inline -not $candidates [expr {[llength [lindex $chains $donor]] - 1}]]
        }
        foreach index $candidates {
            set gap [distance [lindex $chains $donor $index] $end]
            if {![llength $best] || $gap < [lindex $best 2]} {
                set best [list $donor $index $gap]
            }
        }
        if {$donor == $chain && [llength $best]} break
    }
    if {![llength $best]} {
        utl::error FLW 133 "No flip-flop with a reset can end scan chain $chain"
    }
    lassign $best donor index
    set unit [lindex $chains $donor $index]
    lset chains $donor [lreplace [lindex $chains $donor] $index $index]
    lset chains $chain [concat [lindex $chains $chain] [list $unit]]
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Pairs and borrowed ends leave the pix_clk chains a few flip-flops apart.
# Single flip-flops then cross the boundaries between neighbouring strips,
# west to east, until each chain holds its share and the fifteen lengths
# differ by one at most. A crossing flip-flop is
# the one nearest to the other strip, and it joins that chain beside the
# unit nearest to it, never after the chain's end.
proc chain_length {order} {
    set count 0
    foreach unit $order { incr count [llength [lindex $unit 2]] }
    return $count
}

# The hook runs inside a procedure, so the chains are its caller's variable
proc move_across {from to} {
    upvar 1 chains chains
    set source [lindex $chains $from]
    set target [lindex $chains $to]
    set best {}
    for {set index 0} {$index < [llength $source] - 1} {incr index} {
        set unit [lindex $source $index]
        if {[llength [lindex $unit 2]] != 1} continue
        set x [lindex $unit 0]
        set key [expr {$to > $from ? -$x : $x}]
        if {![llength $best] || $key < [lindex $best 1]} {
            set best [list $index $key]
        }
    }
    if {![llength $best]} {
        utl::error FLW 134 "Scan chain $from has no single flip-flop to give to chain $to"
    }
    set index [lindex $best 0]
    set unit  [lindex $source $index]
    set near  0
    set gap   {}
    for {set place 0} {$place < [llength $target] - 1} {incr place} {
        set distance [distance [lindex $target $place] $unit]
        if {![llength $gap] || $distance < $gap} {
            set gap $distance
            set near $place
        }
    }
    lset chains $from [lreplace $source $index $index]
    lset chains $to [linsert $target [expr {$near + 1}] $unit]
}

set pix_total 0
for {set chain 1} {$chain < 16} {incr chain} {
    incr pix_total [chain_length [lindex $chains $chain]]
}
# The chains west of each boundary already hold their shares when it is
# crossed, so the surplus of the chain beside it is what crosses.
for {set chain 1} {$chain < 15} {incr chain} {
    set share [expr {$pix_total / 15 + ($chain <= $pix_total % 15 ? 1 : 0)}]
    set surplus [expr {[chain_length [lindex $chains $chain]] - $share}]
    for {set moved 0} {$moved < abs($surplus)} {incr moved} {
        if {$surplus > 0} {
            move_across $chain [expr {$chain + 1}]
        } else {
            move_across [expr {$chain + 1}] $chain
        }
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    }
    return [$q getNet]
}

# A buffer between a scan port and its chain, placed inside the core below
# the port and legalized later with the other cells
proc port_buffer {port name input output} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set pin [$port getBBox]
    set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
    $buffer setLocation $x [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu 10.0]}]
    $buffer setPlacementStatus PLACED
}

set chain 0
foreach order $chains {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    port_buffer $scan_in scan_in_buffer_$chain [$scan_in getNet] $previous

    set length 0
    foreach unit $order {
        foreach inst [lindex $unit 2] {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
            incr length
        }
    }

    # The port was tied low until now
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
            utl::error FLW 132 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    port_buffer $scan_out scan_out_buffer_$chain $previous $port_net

    puts [format "Scan chain %2d: %5d flip-flops on %s, ending on %s" $chain $length \
        [expr {$chain ? "pix_clk" : "rx_clk"}] [$inst getName]]
    incr chain
}
