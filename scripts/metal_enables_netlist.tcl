# ==============================================================================
# metal_enables_netlist.tcl    Enable finder on one register of a gate netlist
# ==============================================================================

# As metal_enables_case.tcl, on a netlist that is read and linked here
# instead of a routed database

set platform $::env(PLATFORM_DIR)

read_liberty $::env(STDCELL_LIB)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set ::block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/metal_enables.tcl

set found [find_enables $::env(REGISTER) $::env(VALUES)]
foreach value $::env(VALUES) copies $found {
    lassign [lindex $copies 0] net level
    puts "Enable of $value into $::env(REGISTER): [$net getName], selecting at $level"
}
