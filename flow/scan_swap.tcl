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
# must pass the clock while scan_en is high, so each is tied to scan_en and
# tie cells left without loads are removed.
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
    if {$tie_net eq $scan_enable} continue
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
puts "Scan swap: $swapped flip-flops, $tied of [llength $gates] clock gates newly tied to scan_en"
