# ==============================================================================
# synth.tcl    Synthesis of ouse_hrc at the slow corner
# ==============================================================================

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells first, since the first library sets the units, and the
# SRAM last
read_liberty {*}$::env(SLOW_LIB_FILES)

# Wires from the technology, not the library's wire load model
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)

# Scan flip-flops are swapped in by layout, so every register maps to
# sg13g2_dfrbp_1. Pads, the bus keeper, delay cells, antenna diodes and the
# clock gate without a test enable stay out too.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_sighold
    sg13g2_lgcp_1
    sg13g2_dfrbp_2
    sg13g2_dfrbpq_*
    sg13g2_sdf*
    sg13g2_dlygate*
    sg13g2_antennanp
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ------------------------------------------------------------------------------
# Registers and clock gates
# ------------------------------------------------------------------------------

# Every register of the RTL stays under its own name and polarity, so that
# the sign-off checks on RTL and netlist can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Finer clock gates below the wrapper gates, on the cell with a test enable
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set includes {}
foreach folder $::env(RTL_INCLUDE_DIRS) { lappend includes -include $folder }
# Size sweeps set the top's parameters, such as NUM_DIRECTIONS=4
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach setting $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $setting }
}
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$includes {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Wrapper clock gates stay, including any that the RTL leaves always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -effort high -stages $::env(SYNTH_STAGES_DIR)

report_results                          > $::env(SYNTH_REPORTS_DIR)/synth_results.txt
report_cell_usage                       > $::env(SYNTH_REPORTS_DIR)/synth_stat.txt
report_estimate                         > $::env(SYNTH_REPORTS_DIR)/synth_estimate.txt
report_checks -path_count 20            > $::env(SYNTH_REPORTS_DIR)/synth_checks.txt
write_register_record                     $::env(SYNTH_REPORTS_DIR)/synth_registers.tsv
write_hints                               $::env(SYNTH_STAGES_DIR)
write_netlist                             $::env(SYNTH_NETLIST)
