# ==============================================================================
# floorplan_def.tcl    Base floorplan as the final revision's start
# ==============================================================================

# The final revision keeps the base's outline, pins, macro placement and
# spare cells, and its other cells are its own, so the start holds the macros
# and the spare clusters alone.
read_db $::env(ODB_FILE)

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

write_def $::env(DEF_FILE)
