# ==============================================================================
# read_parasitics.tcl    Extracted parasitics, with a check of their reach
# ==============================================================================

proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
        puts "FAIL parasitic annotation report not read"
        exit 1
    }
    return $count
}

# Outputs that drive nothing (Q_N, unused SRAM data bits) stay without
# parasitics, about 6% of the drivers here. A file whose names do not match
# leaves nearly all of them bare.
set drivers [unannotated_drivers]
read_spef $::env(SPEF_FILE)
set bare [unannotated_drivers]
puts "Parasitics: $bare of $drivers drivers have no extracted wires"
if {$drivers == 0 || $bare > 0.1 * $drivers} {
    puts "FAIL parasitics reach too few drivers"
    exit 1
}
