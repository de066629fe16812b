# ==============================================================================
# views.tcl    Hand-off views of the routed block, one corner a session
# ==============================================================================

# ------------------------------------------------------------------------------
# Check of a written timing model
# ------------------------------------------------------------------------------

# The model is loaded alone, under a wrapper that ties each of its ports to a
# top port, so that it is timed as the chip will time it. Clocks are
# propagated, or the model's clock tree paths are taken off as ideal latency.
if {[info exists ::env(CHECK_MODEL)]} {
    read_liberty $::env(CHECK_MODEL)
    read_verilog $::env(WRAPPER_FILE)
    link_design ouse_hrc_model_top

    create_clock -name pix_clk -period 10.0 [get_ports pix_clk]
    create_clock -name rx_clk  -period 10.0 [get_ports rx_clk]
    set_propagated_clock [all_clocks]

    set data_inputs [lsearch -all -inline -not [lmap port [all_inputs] {get_full_name $port}] *_clk]
    set_input_delay  0.0 -clock pix_clk [get_ports $data_inputs]
    set_input_delay  0.0 -clock rx_clk -add_delay [get_ports $data_inputs]
    set_output_delay 0.0 -clock pix_clk [all_outputs]
    set_output_delay 0.0 -clock rx_clk -add_delay [all_outputs]

    set failures 0
    set figures [dict create]

    # Clock-to-output, late and early
    foreach port {out_tvalid out_tlast out_tdata[0] out_tdata[47] out_tuser[4] scan_out[0] scan_out[15]} {
        set line "clock_to_output $port"
        foreach delay {max min} {
            set ends [find_timing_paths -to [get_ports $port] -path_delay $delay]
            if {![llength $ends]} {
                puts "FAIL no $delay clock-to-output arc at $port"
                incr failures
                continue
            }
            set path_end [lindex $ends 0]
            set value [format %.3f [sta::time_sta_ui [$path_end data_arrival_time]]]
            dict set figures "$delay clock-to-output of $port" $value
            append line " [get_name [$path_end source_clk]] $delay $value"
        }
        puts $line
    }

    # The timer reports only the worst minimum period, so each clock's is read
    # from the model's text
    set file [open $::env(CHECK_MODEL)]
    set text [read $file]
    close $file
    foreach clock {pix_clk rx_clk} {
        set pattern [string map [list CLOCK $clock] \
            {related_pin : "CLOCK";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            puts "FAIL no minimum period of $clock"
            incr failures
            continue
        }
        set value [format %.3f $value]
        dict set figures "minimum period of $clock" $value
        puts "minimum_period $clock $value"
    }

    # Setup and hold at the inputs
    foreach port {in_tvalid in_tlast in_tdata[0] in_tdata[47] in_tuser[1]} {
        set line "input_check $port"
        foreach {delay check} {max setup min hold} {
            set ends [find_timing_paths -from [get_ports $port] -path_delay $delay]
            if {![llength $ends] || ![[lindex $ends 0] is_check]} {
                puts "FAIL no $check arc at $port"
                incr failures
                continue
            }
            set path_end [lindex $ends 0]
            append line [format " %s %s %.3f" [get_name [$path_end target_clk]] $check \
                [sta::time_sta_ui [$path_end margin]]]
        }
        puts $line
    }

    # Each corner must be faster than every slower one. A session with a
    # slower corner loaded beside its own can give a model that corner's
    # figures.
    foreach log $::env(SLOWER_LOGS) {
        set slower [dict create]
        set file [open $log]
        foreach line [split [read $file] "\n"] {
            if {[lindex $line 0] eq "clock_to_output" && [llength $line] == 8} {
                dict set slower "max clock-to-output of [lindex $line 1]" [lindex $line 4]
                dict set slower "min clock-to-output of [lindex $line 1]" [lindex $line 7]
            } elseif {[lindex $line 0] eq "minimum_period" && [llength $line] == 3} {
                dict set slower "minimum period of [lindex $line 1]" [lindex $line 2]
            }
        }
        close $file

        set model [file rootname [file tail $log]]
        set before $failures
        dict for {figure value} $figures {
            if {![dict exists $slower $figure]} {
                puts "FAIL no $figure in the $model model"
                incr failures
            } elseif {$value >= [dict get $slower $figure]} {
                puts "FAIL $figure is $value ns, not below [dict get $slower $figure] ns in the $model model"
                incr failures
            }
        }
        if {$failures == $before} {
            puts "Below the $model model: [dict size $figures] figures"
        }
    }

    if {$failures} {
        exit 1
    }
    puts "Model read: [file tail $::env(CHECK_MODEL)]"
    exit 0
}

# ------------------------------------------------------------------------------
# Layout, parasitics and constraints
# ------------------------------------------------------------------------------

set corner $::env(CORNER)

foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(ODB_FILE)
source $::env(PROJECT_DIR)/scripts/read_parasitics.tcl

# Port delays of the SDC follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# Only this corner's libraries are loaded. A session that holds a second
# corner can give the fast model slow figures, which hide hold misses at the
# chip.
if {[info exists ::env(MODEL_FILE)]} {
    write_timing_model -library_name ouse_hrc_$corner -cell_name ouse_hrc $::env(MODEL_FILE)
}

# ------------------------------------------------------------------------------
# Constraints as read
# ------------------------------------------------------------------------------

if {[info exists ::env(SDC_OUT)]} {
    write_sdc -digits 4 $::env(SDC_OUT)
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The logical netlist leaves out every physical-only cell, as the flow's final
# netlist does. The power netlist keeps the antenna diodes, which are devices
# in the GDS, and leaves out only the fill.
if {[info exists ::env(NETLIST_FILE)]} {
    set physical {}
    set fill {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set type [$master getType]
            if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
                lappend physical [$master getName]
            }
            if {[string match sg13g2_fill_* [$master getName]]} {
                lappend fill [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(NETLIST_FILE)
    write_verilog -include_pwr_gnd -remove_cells $fill $::env(POWER_NETLIST_FILE)
}

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

# Every layer that the block uses is obstructed over the whole die, since the
# chip routes over the block on TopMetal2 only. Grown shapes would leave
# slivers between the wires that a chip router could try to use.
if {[info exists ::env(LEF_FILE)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}

# ------------------------------------------------------------------------------
# Wrapper for the model check
# ------------------------------------------------------------------------------

# One top port for each port of the block, buses kept whole
if {[info exists ::env(WRAPPER_FILE)]} {
    set widths [dict create]
    set directions [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set index -1
        regexp {^(.*)\[([0-9]+)\]$} $name -> name index
        dict set directions $name [string tolower [$bterm getIoType]]
        if {![dict exists $widths $name] || [dict get $widths $name] < $index} {
            dict set widths $name $index
        }
    }

    set ports [lsort [dict keys $widths]]
    set wrapper [open $::env(WRAPPER_FILE) w]
    puts $wrapper "module ouse_hrc_model_top ([join $ports {, }]);"
    foreach port $ports {
        set top [dict get $widths $port]
        set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
        puts $wrapper "  [dict get $directions $port] $range$port;"
    }
    puts $wrapper "  ouse_hrc u_block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
}
