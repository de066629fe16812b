# ==============================================================================
# metal_enables_case.tcl    Enable finder on one register of a layout
# ==============================================================================

read_liberty $::env(STDCELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB_FILE)
set ::block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/metal_enables.tcl

set found [find_enables $::env(REGISTER) $::env(VALUES)]
foreach value $::env(VALUES) copies $found {
    lassign [lindex $copies 0] net level
    puts "Enable of $value into $::env(REGISTER): [$net getName], selecting at $level"
}
