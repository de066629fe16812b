# ==============================================================================
# clock_check.tcl    Clock arrivals of the routed ouse_hrc at one corner
# ==============================================================================

set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)

read_liberty $::env(STDCELL_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF_FILE)
source [file join [file dirname [info script]] read_parasitics.tcl]

# Port delays of the SDC follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

set failures {}

# Late rising arrival at each pin, with the derates of the SDC
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} {
            lappend ::failures "no clock arrival at [get_full_name $pin]"
            continue
        }
        lappend values $value
    }
    return $values
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set sram_cells [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set sram_clocks [get_pins -of_objects $sram_cells -filter "name == A_CLK"]
# The SRAMs are sequential cells too, and stay out of the register figures
set pix_registers {}
foreach pin [all_registers -clock pix_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        lappend pix_registers $pin
    }
}
set rx_registers [all_registers -clock rx_clk -clock_pins]

if {[llength $sram_clocks] != 18} {
    lappend failures "[llength $sram_clocks] SRAM clock pins found, 18 expected"
}
if {[llength $pix_registers] == 0 || [llength $rx_registers] == 0} {
    lappend failures "no register clock pins found on one of the clocks"
}

set pix [arrivals $pix_registers]
set rx [arrivals $rx_registers]
set sram [arrivals $sram_clocks]

set pix_mean [mean $pix]
set pix_min [tcl::mathfunc::min {*}$pix]
set pix_max [tcl::mathfunc::max {*}$pix]
set rx_min [tcl::mathfunc::min {*}$rx]
set rx_max [tcl::mathfunc::max {*}$rx]
set sram_min [tcl::mathfunc::min {*}$sram]
set sram_max [tcl::mathfunc::max {*}$sram]
set insertion [tcl::mathfunc::max $pix_max $sram_max]
set lead_min [expr {$pix_mean - $sram_max}]
set lead_max [expr {$pix_mean - $sram_min}]

# ------------------------------------------------------------------------------
# Hold at the SRAM inputs
# ------------------------------------------------------------------------------

set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input && name != A_CLK"]
set hold_paths [find_timing_paths -path_delay min -to $sram_inputs -group_path_count 1 -sort_by_slack]
if {[llength $hold_paths] == 0} {
    lappend failures "no hold path ends at an SRAM input"
    set hold_slack NaN
    set hold_pin "-"
} else {
    set hold_slack [get_property [lindex $hold_paths 0] slack]
    set hold_pin [get_full_name [get_property [lindex $hold_paths 0] endpoint]]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set limit $::env(INSERTION_LIMIT_NS)
set lead_low $::env(SRAM_LEAD_MIN_NS)
set lead_high $::env(SRAM_LEAD_MAX_NS)

puts ""
puts "Clock arrivals at the $corner corner, late and rising, with the derates of the SDC (ns)"
puts [format "  %-44s %8s %8s %8s  %s" item min mean max limit]
puts [format "  %-44s %8.3f %8.3f %8.3f" "pix_clk at [llength $pix] register clock pins" $pix_min $pix_mean $pix_max]
puts [format "  %-44s %8.3f %8s %8.3f" "pix_clk at [llength $sram] SRAM clock pins" $sram_min "" $sram_max]
puts [format "  %-44s %8.3f %8.3f %8.3f" "rx_clk at [llength $rx] register clock pins" $rx_min [mean $rx] $rx_max]
puts [format "  %-44s %8s %8s %8.3f" "pix_clk register skew (spread of arrivals)" "" "" [expr {$pix_max - $pix_min}]]
puts [format "  %-44s %8s %8s %8.3f" "rx_clk register skew (spread of arrivals)" "" "" [expr {$rx_max - $rx_min}]]
puts [format "  %-44s %8.3f %8s %8.3f  %s" "SRAM lead on the pix_clk register mean" $lead_min "" $lead_max \
    [expr {$corner eq "slow" ? "$lead_low to $lead_high" : ""}]]
puts [format "  %-44s %8s %8s %8.3f  %s" "pix_clk insertion delay" "" "" $insertion \
    [expr {$corner eq "slow" ? "at most $limit" : ""}]]
puts [format "  %-44s %8.3f  at %s" "worst hold slack at SRAM inputs" $hold_slack $hold_pin]
puts ""

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# The limits hold at the slow corner. The fast corner is reported only.
if {$corner eq "slow"} {
    if {$insertion > $limit} {
        lappend failures [format "insertion delay %.3f ns above %.3f ns" $insertion $limit]
    }
    if {$lead_min < $lead_low || $lead_max > $lead_high} {
        lappend failures [format "SRAM lead %.3f to %.3f ns outside %.2f to %.2f ns" $lead_min $lead_max $lead_low $lead_high]
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS clock arrivals at the $corner corner"
