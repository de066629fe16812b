# ==============================================================================
# metal_paths.tcl    Slack of the metal change's paths at one corner
# ==============================================================================

set platform $::env(PLATFORM_DIR)

read_liberty $::env(STDCELL_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF_FILE)
source [file join [file dirname [info script]] read_parasitics.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Cells of the change
# ------------------------------------------------------------------------------

set cells {}
set stream [open $::env(USED_SPARES)]
while {[gets $stream line] >= 0} {
    if {[regexp {^cell\s+(\S+)} $line -> name]} {
        lappend cells [get_cells $name]
    }
}
close $stream
puts "Metal change paths, $::env(CORNER) corner, mode $::env(MODE): [llength $cells] cells"

# ------------------------------------------------------------------------------
# Worst path through each cell
# ------------------------------------------------------------------------------

proc worst {kind pins} {
    set paths [find_timing_paths -through $pins -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
        return "unconstrained"
    }
    return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

puts [format "%-28s %-16s %10s %10s" cell master setup hold]
foreach cell $cells {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs  [get_pins -of_objects $cell -filter "direction == input"]
    set pins [expr {[llength $outputs] ? $outputs : $inputs}]
    if {[get_property $cell is_sequential]} {
        set pins [get_pins -of_objects $cell -filter "name == D"]
    }
    puts [format "%-28s %-16s %10s %10s" [get_full_name $cell] [get_property $cell ref_name] \
              [worst max $pins] [worst min $pins]]
}

# Recovery and removal of the new flip-flops' resets
foreach cell $cells {
    if {[get_property $cell is_sequential]} {
        set pin [get_pins -of_objects $cell -filter "name == RESET_B"]
        puts [format "%-28s %-16s %10s %10s" "[get_full_name $cell]/RESET_B" recovery/removal \
                  [worst max $pin] [worst min $pin]]
    }
}
