# ==============================================================================
# extract.tcl    Parasitics of the routed ouse_hrc layout
# ==============================================================================

# The kit has one set of extraction rules, so the same parasitics serve every
# corner.
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF_FILE)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
