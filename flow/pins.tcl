# ==============================================================================
# pins.tcl    Ports on the edges that the data flow sets
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}

# Places ports in a row along an edge, from a start point in steps of um
proc place_row {names layer x y step_x step_y} {
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $step_x}]
        set y [expr {$y + $step_y}]
    }
}

# ------------------------------------------------------------------------------
# Macro stacks as placed
# ------------------------------------------------------------------------------

# The band lies between the two stacks, and the east region east of both
set middle     [expr {([$core yMin] + [$core yMax]) / 2}]
set north_row  {}
set stack_east [$core xMin]
set band_south [$core yMin]
set band_north [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set stack_east [expr {max($stack_east, [$box xMax])}]
    if {[$box yMin] > $middle} {
        set band_north [expr {min($band_north, [$box yMin])}]
    } else {
        set band_south [expr {max($band_south, [$box yMax])}]
    }
    if {[$box yMax] == [$core yMax]} { lappend north_row [list [$box xMin] [$box xMax]] }
}
set north_row [lsort -integer -index 0 $north_row]
if {[llength $north_row] != 3} {
    utl::error FLW 110 "Expected three macros on the north core edge, found [llength $north_row]"
}

# Gaps between the macros of row N1, west to east, as their middles in um
set gaps {}
foreach west [lrange $north_row 0 end-1] east [lrange $north_row 1 end] {
    lappend gaps [ord::dbu_to_microns [expr {([lindex $west 1] + [lindex $east 0]) / 2}]]
}

set die_west  [ord::dbu_to_microns [$die xMin]]
set die_east  [ord::dbu_to_microns [$die xMax]]
set die_north [ord::dbu_to_microns [$die yMax]]

# ------------------------------------------------------------------------------
# Ingress, west edge of the band
# ------------------------------------------------------------------------------

# Twelve Metal3 tracks apart, centred on the band
set ingress [ports in_*]
set step    5.04
set centre  [ord::dbu_to_microns [expr {($band_south + $band_north) / 2}]]
set start   [expr {$centre - ([llength $ingress] - 1) * $step / 2}]
place_row $ingress Metal3 $die_west $start 0 $step

# ------------------------------------------------------------------------------
# Egress, east edge
# ------------------------------------------------------------------------------

set egress [ports out_*]
set start  [expr {[ord::dbu_to_microns $middle] - ([llength $egress] - 1) * $step / 2}]
place_row $egress Metal3 $die_east $start 0 $step

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------

# rx_clk and chain 0 serve the ingress at the west end of the band, and leave
# through the western gap of row N1.
set step 10.0
set start [expr {[lindex $gaps 0] - 1.5 * $step}]
place_row {rx_clk rx_rst_n scan_in[0] scan_out[0]} Metal4 $start $die_north $step 0

# pix_clk enters through the eastern gap, between the line buffers it clocks
set start [expr {[lindex $gaps 1] - 0.5 * $step}]
place_row {pix_clk pix_rst_n} Metal4 $start $die_north $step 0

# Scan enable, test mode and chains 1 to 15, west to east, centred over the
# east region
set north {scan_en test_mode}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set step  12.0
set start [expr {([ord::dbu_to_microns $stack_east] + $die_east - ([llength $north] - 1) * $step) / 2}]
place_row $north Metal4 $start $die_north $step 0
