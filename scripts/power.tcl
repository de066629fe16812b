# ==============================================================================
# power.tcl    Power of the routed ouse_hrc over one activity window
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
# Activity
# ------------------------------------------------------------------------------

read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF_FILE)

# A scope or name that fails to match leaves pins at default activities, so
# nearly every pin must take its activity from the file
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    puts "FAIL activity annotation report not read"
    exit 1
}
if {![regexp {saif\s+(\d+)} $annotation -> annotated]} {
    set annotated 0
}
if {$annotated == 0 || $missing > 0.001 * $annotated} {
    puts "FAIL $missing pins have no activity from the file, $annotated have"
    exit 1
}

# With OPEN_GATES set, every pin of the pix_clk tree toggles as the root does,
# as if no clock gate ever closed. This serves only to show that the ratio
# reacts to gating.
if {[info exists ::env(OPEN_GATES)] && $::env(OPEN_GATES)} {
    set tree {}
    set nets [get_nets pix_clk]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net] {
            lappend tree $pin
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {[regexp {^sg13g2_(buf|inv|slgcp)_} $cell]} {
                # Spare clock gates leave their outputs open
                foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    set load [get_nets -quiet -of_objects $output]
                    if {$load in {"" NULL}} continue
                    lappend tree $output
                    lappend nets $load
                }
            }
        }
    }
    set_power_activity -pins $tree -activity 2.0 -duty 0.5 -clock pix_clk
    puts "Gates held open: [llength $tree] pins of the pix_clk tree toggle with the root"
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

report_power

# Groups of the design as internal, switching, leakage and total, in watts
set groups {total sequential combinational clock macro pad}
set figures [sta::design_power [sta::cmd_scene]]
foreach group $groups {
    dict set power $group [lindex $figures [expr {[lsearch $groups $group] * 4 + 3}]]
}
set cells [expr {[dict get $power total] - [dict get $power macro] - [dict get $power pad]}]
puts [format "POWER %s standard_cells_mw %.4f total_mw %.4f macro_mw %.4f" \
    $::env(WINDOW_NAME) [expr {$cells * 1e3}] [expr {[dict get $power total] * 1e3}] [expr {[dict get $power macro] * 1e3}]]
