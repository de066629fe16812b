# ==============================================================================
# routability.tcl    Congestion forecast after detailed placement
# ==============================================================================

# Routes a copy of the placed design and keeps the crowded places for review
set report $::env(REPORTS_DIR)/3_routability.rpt
set clean  [check_routability -report_file $report]
puts "Routability forecast: [expr {$clean ? "clean" : "congested"}], see $report"
