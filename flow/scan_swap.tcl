# ==============================================================================
# scan_swap.tcl    Scan flip-flops and clock gate test enables
# ==============================================================================

# Runs ahead of the power grid, whose global connections then reach the new
# cells' supply pins.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Flip-flops
# ------------------------------------------------------------------------------

# Each flip-flop gets the scan twin of its own drive. The new cell takes the
# old name, so constraints and equivalence still find every register.
set twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $twins $old_master]} continue

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $old_master]] $name]
    dict for {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Gates that synthesis inferred have their test enable tied off. Every gate
# must pass the clock while scan_en is high, so each of those is tied to
# scan_en and tie cells left without loads are removed. The RTL's own gates
# keep the test enable that the RTL gives them: scan_en for the section
# gates, test_mode for the gates of the power measures (specification,
# sections 8.3 and 14.3). Any other source stops the flow.
set test_mode [[$block findBTerm test_mode] getNet]
set gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_lgcp_1"} {
        utl::error FLW 120 "Clock gate [$inst getName] has no test enable"
    }
    if {$master eq "sg13g2_slgcp_1"} { lappend gates $inst }
}

set tied 0
foreach gate $gates {
    set test_enable [$gate findITerm SCE]
    set tie_net     [$test_enable getNet]
    if {$tie_net eq $scan_enable || $tie_net eq $test_mode} continue
    if {$tie_net ne "NULL"} {
        set driven_by_tie 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set driven_by_tie 1
            }
        }
        if {!$driven_by_tie} {
            utl::error FLW 122 "Clock gate [$gate getName] has its test enable on [$tie_net getName], neither a tie, scan_en nor test_mode"
        }
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr tied

    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

set plain {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
if {[llength $plain]} {
    utl::error FLW 121 "[llength $plain] registers have no scan twin, such as [lindex $plain 0]"
}
set on_test_mode 0
foreach gate $gates {
    if {[[$gate findITerm SCE] getNet] eq $test_mode} { incr on_test_mode }
}
puts "Scan swap: $swapped flip-flops, $tied of [llength $gates] clock gates newly tied to scan_en, $on_test_mode on test_mode"
