# ==============================================================================
# pre_cts.tcl    SRAM clock pins off the register tree
# ==============================================================================

source $::env(PROJECT_DIR)/flow/sram_clock.tcl

foreach pin [sram_clock_pins] {
    [sta::sta_to_db_pin $pin] disconnect
}
