# ==============================================================================
# eco.tcl    Capacitance repair of the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Drivers over their load limit
# ------------------------------------------------------------------------------

# The platform's wire settings give each cut a tenth of the resistance that
# the technology LEF states (2 against 20 ohms on Via1 to Via4), and the
# extractor takes it from the database. The clock leads then read about
# 0.07 ns apart from those of an extraction with the LEF's values, which is
# how sign-off and the clock check extract, so the LEF's values are set back
# before each extraction here.
proc restore_cut_resistance {} {
    set stream [open $::env(TECH_LEF)]
    set layer ""
    set cut 0
    set restored {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^END\s} $line]} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            lappend restored $layer $ohms
        }
    }
    close $stream
    if {![llength $restored]} {
        utl::error FLW 144 "No cut resistance found in $::env(TECH_LEF)"
    }
    return $restored
}
puts "ECO: cut resistances from the technology LEF: [restore_cut_resistance]"

# Sign-off extracts the slow corner at 1.12 times the nominal capacitance that
# this extraction gives, so the check here reads the wires scaled alike.
proc read_slow_wires {name} {
    set spef $::env(RESULTS_DIR)/$name
    restore_cut_resistance
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef.nominal
    exec python3 $::env(PROJECT_DIR)/scripts/scale_spef.py $spef.nominal $spef --factor 1.12
    read_spef $spef
}

read_slow_wires eco_before.spef

with_output_to_variable report { report_check_types -max_capacitance -violators }
set drivers {}
foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        if {$pin ni $drivers} {
            lappend drivers $pin
        }
    }
}
puts "ECO: [llength $drivers] drivers over their load limit"

# ------------------------------------------------------------------------------
# A strong buffer behind each weak driver
# ------------------------------------------------------------------------------

# The long nets cross the macro rows, where no cell can stand halfway, so a
# buffer whose own limit is 2.4 pF is placed at the driver and takes its loads.
remove_fillers
global_route -start_incremental

set touched {}
set count 0
foreach driver $drivers {
    set net [get_nets -of_objects [get_pins $driver]]
    set loads {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_full_name $pin] ne $driver && [get_property $pin direction] eq "input"} {
            lappend loads [get_full_name $pin]
        }
    }
    if {![llength $loads]} {
        continue
    }

    set box [[sta::sta_to_db_inst [[get_pins $driver] instance]] getBBox]
    set x [ord::dbu_to_microns [$box xMax]]
    set y [ord::dbu_to_microns [$box yMin]]

    lappend touched [get_full_name $net]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $loads] \
        -location [list $x $y] -buffer_name eco_cap_$count -net_name eco_cap_net_$count
    incr count
}
puts "ECO: $count buffers inserted"

# ------------------------------------------------------------------------------
# SRAM clock lead on the extracted wires
# ------------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/sram_clock.tcl

# The new cells are legalized, and every net of a new cell, each net that a
# removed pad rejoined and each net in extra loses its wires, which the
# router then lays again. Cells that the legalizer moves are routed again by
# the incremental global route.
proc legalize_and_route {before extra} {
    set block [ord::get_db_block]
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
        }
    }
    puts "ECO: [llength $added] cells added by the SRAM clock balance"

    detailed_placement

    set nets [dict create]
    foreach name [concat $extra $::sram_clock_rejoined] {
        dict set nets $name 1
    }
    foreach inst $added {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: [dict size $nets] nets to route again"

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}

proc instance_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# First round, with the capacitance repair's buffers
set before [instance_names]
set ::sram_clock_rejoined {}
sram_lead_report routed
balance_sram_clock 0
sram_lead_report balanced
set extra $touched
foreach inst [$block getInsts] {
    if {[string match eco_cap_* [$inst getName]]} {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend extra [$net getName]
            }
        }
    }
}
legalize_and_route $before $extra

# Later rounds on the routed layout, read again on its extracted wires
for {set round 1} {1} {incr round} {
    read_slow_wires eco_round_$round.spef
    if {[sram_lead_report "routed, round $round" $::sram_lead_accept_low $::sram_lead_accept_high]} {
        break
    }
    if {$round == 4} {
        utl::warn FLW 143 "SRAM clock leads outside their bounds after four rounds"
        break
    }
    global_route -start_incremental
    set before [instance_names]
    balance_sram_clock 0
    sram_lead_report "balanced, round $round"
    legalize_and_route $before {}
}

# ------------------------------------------------------------------------------
# Fill, supplies and the check after repair
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

read_slow_wires eco_after.spef
with_output_to_variable report { report_check_types -max_capacitance -violators }
puts "ECO: after repair\n$report"

write_db $::env(RESULTS_DIR)/5_route.odb
