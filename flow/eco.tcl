# ==============================================================================
# eco.tcl    Electrical repair of the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/eco_before.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# The routed loads are known now, so a small margin is enough
repair_design -slew_margin 10 -cap_margin 10 -verbose
detailed_placement

# Every net of a resized or new cell is routed again, because its pins moved
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [[$inst getMaster] getName]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/eco_after.rpt

write_db $::env(RESULTS_DIR)/5_route.odb
