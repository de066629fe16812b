# ==============================================================================
# placed_timing.tcl    Slack of the placed design in one mode
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_DIR)/constraints/$::env(TIMING_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "placed %-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns" \
    $::env(TIMING_MODE) $setup $total $hold]
report_checks -path_delay max -group_path_count 3 -format end
