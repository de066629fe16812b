# ==============================================================================
# floorplan_def.tcl    Base floorplan as the final revision's start
# ==============================================================================

# The final revision keeps the base's outline, pins and macro placement, and
# its cells are its own, so the start holds the macros alone.
read_db $::env(ODB_FILE)

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}

write_def $::env(DEF_FILE)
