# ==============================================================================
# sram_clock.tcl    Early clock branch of the 18 SRAMs
# ==============================================================================

# The SRAM clock pins leave the register tree before it is built. They get
# their own branch from the pix_clk port after it, which arrives about 1 ns
# ahead of the register mean at the slow corner. That gives the SRAM read its
# margin and the SRAM inputs most of their hold time.

set ::sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

# The specification allows a lead of 0.90 to 1.10 ns. Balancing keeps each
# pin within 0.93 to 1.05 ns, since a delay stage moves a pin by about 0.1 ns.
set ::sram_lead_floor   0.93
set ::sram_lead_ceiling 1.05

# The new nets and the legalized cells move the leads once they are routed,
# by up to 0.09 ns on the layout of run R09. The leads are therefore read
# again on the routed and extracted layout, which is balanced and routed
# again until every lead lies within these bounds.
set ::sram_lead_accept_low  0.92
set ::sram_lead_accept_high 1.08

# The register tree is delayed no further than this, to keep the insertion
# delay under its limit of 3.0 ns
set ::register_arrival_limit 2.92

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc sram_clock_pins {} {
    return [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master"] -filter "name == A_CLK"]
}

# Late rising arrivals of pix_clk at the register clock pins, SRAMs excluded
proc register_arrivals {} {
    set values {}
    foreach pin [all_registers -clock pix_clk -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $::sram_master} {
            lappend values [get_property $pin arrival_max_rise]
        }
    }
    return $values
}

# Lead of each SRAM clock pin on the register mean, as {pin lead} pairs
proc sram_leads {} {
    set arrivals [register_arrivals]
    set mean     [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set leads    {}
    foreach pin [sram_clock_pins] {
        lappend leads [list $pin [expr {$mean - [get_property $pin arrival_max_rise]}]]
    }
    return [list $mean [tcl::mathfunc::max {*}$arrivals] $leads]
}

# Reports the leads and returns 1 when all lie within the bounds given
proc sram_lead_report {tag {low 0} {high 99}} {
    lassign [sram_leads] mean latest leads
    set values [lmap item $leads {lindex $item 1}]
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]
    puts [format "SRAM clock %s: register mean %.3f ns, latest %.3f ns, lead %.3f to %.3f ns" \
        $tag $mean $latest $least $most]
    return [expr {$least >= $low && $most <= $high}]
}

# A buffer between the pix_clk port and the root of the register tree
proc delay_register_tree {} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm pix_clk] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sram_clock_root_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_8 \
            -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name pix_clk_delay -net_name pix_clk_delay_net
        return
    }
    utl::error FLW 140 "No register tree found on the pix_clk port"
}

# A buffer in front of one SRAM clock pin, beside the pin
proc pad_sram_clock {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name sram_clock_pad -net_name sram_clock_pad_net
}

# The pad that drives an SRAM clock pin is taken out, and the pin joins the
# net ahead of it. Returns that net's name, or nothing where the pin has no
# pad.
proc unpad_sram_clock {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set pad ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sram_clock_pad* [[$iterm getInst] getName]]} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq ""} {
        return ""
    }
    set ahead [[$pad findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $pad} {
            $iterm disconnect
            $iterm connect $ahead
        }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    return [$ahead getName]
}

# Pins that lead by less than the floor lose a pad where they have one, and
# otherwise the register tree is delayed, until no pin leads by less than the
# floor. Then each pin that leads by more than the ceiling gets a pad. With
# estimate set, the wires are estimated again after each round. Without it,
# the loaded parasitics stand and the short new nets count as pins alone.
# The nets that a removed pad leaves are listed in ::sram_clock_rejoined.
proc balance_sram_clock {estimate} {
    set ::sram_clock_rejoined {}
    for {set round 0} {$round < 16} {incr round} {
        if {$estimate} {
            estimate_parasitics -placement
        }
        lassign [sram_leads] mean latest leads
        set values [lmap item $leads {lindex $item 1}]

        if {[tcl::mathfunc::min {*}$values] < $::sram_lead_floor} {
            set removed 0
            foreach item $leads {
                if {[lindex $item 1] < $::sram_lead_floor} {
                    set ahead [unpad_sram_clock [lindex $item 0]]
                    if {$ahead ne ""} {
                        lappend ::sram_clock_rejoined $ahead
                        incr removed
                    }
                }
            }
            if {$removed} {
                continue
            }
            if {$latest + 0.1 > $::register_arrival_limit} {
                utl::warn FLW 141 [format "Register tree not delayed further, latest arrival %.3f ns" $latest]
                return
            }
            delay_register_tree
            continue
        }

        set early {}
        foreach item $leads {
            if {[lindex $item 1] > $::sram_lead_ceiling} {
                lappend early [lindex $item 0]
            }
        }
        if {![llength $early]} {
            return
        }
        foreach pin $early {
            pad_sram_clock $pin
        }
    }
    utl::warn FLW 142 "SRAM clock balance stopped after 16 rounds"
}
