# ==============================================================================
# metal_change.tcl    Metal-only change of the routed final revision
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set_propagated_clock [all_clocks]

set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]
set ::roles [dict create]
set ::registers [dict create]
set ::taken_cells {}
set ::taken_nets  {}
set ::touched [dict create]
set ::enables [dict create]

source $::env(PROJECT_DIR)/flow/metal_enables.tcl

# Spare kinds by the name that the floorplan stage gives each cell
set ::spare_kinds {
    dff   {dff_0 dff_1}
    mux2  {mux2_0}
    nand2 {nand2_0 nand2_1}
    nor2  {nor2_0 nor2_1}
    buf8  {buf8_0}
    buf2  {buf2_0}
    inv   {inv_0 inv_1}
    a21oi {a21oi_0}
    o21ai {o21ai_0}
}

# Each input of a cell may take one more load up to the library's fanout
# limit of eight
set ::max_loads 8

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centre_of_names {names} {
    set x 0.0
    set y 0.0
    foreach name $names {
        if {[dict exists $::roles $name]} {
            set inst [dict get $::roles $name]
        } else {
            set inst [find_register $name]
        }
        lassign [centre_of $inst] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set count [llength $names]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc load_count {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    return $count
}

# ------------------------------------------------------------------------------
# Spare cells by query
# ------------------------------------------------------------------------------

proc free_spares {kind} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [lsearch -exact $::taken_cells $name] >= 0} {
            continue
        }
        foreach suffix [dict get $::spare_kinds $kind] {
            if {[string match *_$suffix $name]} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc nearest_spare {kind x y} {
    set best ""
    set best_distance 1e12
    foreach inst [free_spares $kind] {
        lassign [centre_of $inst] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 161 "Metal change: no free spare of kind $kind"
    }
    return $best
}

proc take {role inst} {
    dict set ::roles $role $inst
    lappend ::taken_cells [$inst getName]
    $inst setDoNotTouch 0
    lassign [centre_of $inst] x y
    puts [format "Metal change: %-14s %-28s at %8.2f %8.2f" $role [$inst getName] $x $y]
}

# A flip-flop's output net takes the name of the RTL register that it
# holds, so that the netlist reads as the patched RTL
proc spare {role kind near {register ""}} {
    lassign [centre_of_names $near] x y
    take $role [nearest_spare $kind $x $y]
    if {$register ne ""} {
        dict set ::registers $role $register
    }
}

# Spares at equal steps from one role to another, the first at the start
proc spare_chain {prefix kind from to count} {
    lassign [centre_of [dict get $::roles $from]] x0 y0
    lassign [centre_of [dict get $::roles $to]] x1 y1
    for {set step 0} {$step < $count} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
        take ${prefix}_$step [nearest_spare $kind $x $y]
    }
}

# ------------------------------------------------------------------------------
# Nets by query
# ------------------------------------------------------------------------------

proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc net_of_pin {inst pin name} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        utl::error FLW 162 "Metal change: [$inst getName] has no pin $pin"
    }
    return [net_of_term $term $name]
}

proc net_of_term {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
        $term connect $net
    }
    return $net
}

proc buffer_like {inst} {
    return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

# Nets of a buffer tree from its root net
proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach term [[lindex $nets $index] getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [buffer_like $inst]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return $nets
}

# Layers of a net's routed wire
proc wire_layers {net} {
    set layers [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
            dict set layers [$layer getName] 1
        }
    }
    return [dict keys $layers]
}

proc on_frozen_layer {net} {
    foreach layer [wire_layers $net] {
        if {[lsearch -exact $::frozen_layers $layer] >= 0} {
            return 1
        }
    }
    return 0
}

# A port's own net is left out, so that each input port keeps its single
# buffer, and so is a net with wires on a frozen layer, which would lose
# them when it is routed again
proc nearest_net {nets x y} {
    set best ""
    set best_distance 1e12
    foreach net $nets {
        if {[load_count $net] >= $::max_loads || [llength [$net getBTerms]] || [on_frozen_layer $net]} {
            continue
        }
        foreach term [$net getITerms] {
            lassign [centre_of [$term getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# The synchronized pix reset, after its test-mode bypass, is the buffer tree
# behind the reset pin of the output copy of the configuration
proc reset_root {} {
    set net [[[find_register {u_control.out_config[0]}] findITerm RESET_B] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![buffer_like [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc source_net {role kind args} {
    switch $kind {
        spare {
            lassign $args from pin
            set name full_off_$from
            if {$pin eq "Q" && [dict exists $::registers $from]} {
                set name [dict get $::registers $from]
            } elseif {$pin eq "Q_N"} {
                set name full_off_${from}_n
            }
            return [net_of_pin [dict get $::roles $from] $pin $name]
        }
        net {
            return [lindex $args 0]
        }
        register {
            lassign $args name polarity
            if {$polarity eq ""} {
                set polarity value
            }
            set term [register_output [find_register $name] $polarity]
            if {$term eq ""} {
                utl::error FLW 163 "Metal change: register $name has no output of its $polarity"
            }
            set label [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
            set net [net_of_term $term full_off_${label}_$polarity]
            if {[usable $net]} {
                return $net
            }

            # The other output through a spare inverter, where this one is
            # full or runs on a frozen layer
            set other [expr {$polarity eq "value" ? "complement" : "value"}]
            set term [register_output [find_register $name] $other]
            if {$term eq "" || ![usable [set other_net [net_of_term $term full_off_${label}_$other]]]} {
                utl::error FLW 180 "Metal change: neither output of register $name can take a load for $role"
            }
            set inverter ${role}_${label}_$polarity
            lassign [centre_of [dict get $::roles $role]] x y
            take $inverter [nearest_spare inv $x $y]
            connect $inverter A net $other_net
            return [net_of_pin [dict get $::roles $inverter] Y full_off_$inverter]
        }
        enable {
            return [lindex [dict get $::enables $role] 0]
        }
        reset {
            lassign [centre_of [dict get $::roles $role]] x y
            return [nearest_net [tree_nets $::reset_root] $x $y]
        }
        test_mode {
            lassign [centre_of [dict get $::roles $role]] x y
            return [nearest_net [tree_nets [$::block findNet test_mode]] $x $y]
        }
    }
    utl::error FLW 164 "Metal change: unknown source $kind"
}

proc usable {net} {
    return [expr {$net ne "NULL" && [load_count $net] < $::max_loads
                  && ![llength [$net getBTerms]] && ![on_frozen_layer $net]}]
}

# Spare kinds that can stand in for a gate of the netlist, with the same pins
set ::gate_kinds {
    sg13g2_nor2_  nor2
    sg13g2_nand2_ nand2
    sg13g2_inv_   inv
    sg13g2_a21oi_ a21oi
    sg13g2_o21ai_ o21ai
}

proc gate_kind {inst} {
    set master [[$inst getMaster] getName]
    foreach {prefix kind} $::gate_kinds {
        if {[string match ${prefix}* $master]} {
            return $kind
        }
    }
    return ""
}

# A gate input as a source for a spare. An input that cannot take the load
# is taken from further up its chain of buffers and inverters, through a
# spare inverter, as role, where the chain inverts. Empty where none serves.
proc input_source {input role x y} {
    set net $input
    set inverted 0
    for {set step 0} {$step < 4} {incr step} {
        if {$net eq "NULL"} {
            return ""
        }
        if {[usable $net]} {
            if {!$inverted} {
                return [list net $net]
            }
            take $role [nearest_spare inv $x $y]
            connect $role A net $net
            return [list spare $role Y]
        }
        set source [$net getFirstOutput]
        if {$source eq "NULL"} {
            return ""
        }
        set inst [$source getInst]
        if {[gate_kind $inst] eq "inv"} {
            set inverted [expr {!$inverted}]
        } elseif {![buffer_like $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# An enable whose every copy is full or has wires on a frozen layer is
# formed again on a spare of its own gate's kind, beside that gate.
proc rebuild_enable {role copy} {
    lassign $copy net level
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [set kind [gate_kind [$driver getInst]]] eq ""} {
        utl::error FLW 169 "Metal change: no copy of the enable of $role can take a load, and its gate has no spare kind"
    }
    set gate [$driver getInst]
    set copy_role ${role}_enable
    lassign [centre_of $gate] x y
    set sources {}
    foreach term [$gate getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set pin [[$term getMTerm] getName]
        set source [input_source [$term getNet] ${copy_role}_$pin $x $y]
        if {$source eq ""} {
            utl::error FLW 178 "Metal change: input $pin of [$gate getName], the enable of $role, can take no load"
        }
        lappend sources $pin $source
    }
    take $copy_role [nearest_spare $kind $x $y]
    dict for {pin source} $sources {
        connect $copy_role $pin {*}$source
    }
    puts "Metal change: enable of $role formed again on [[dict get $::roles $copy_role] getName] beside [$gate getName]"
    return [list [net_of_pin [dict get $::roles $copy_role] Y full_off_$copy_role] $level]
}

# Enables of a register's values, found in the netlist, for the MUX2 roles
# that copy them. Each is the first copy of its signal that can take one
# more load and has no wires on a frozen layer, else a copy formed again.
proc enable {roles register values} {
    foreach role $roles copies [find_enables $register $values] {
        set chosen ""
        foreach copy $copies {
            if {[usable [lindex $copy 0]]} {
                set chosen $copy
                break
            }
        }
        if {$chosen eq ""} {
            set chosen [rebuild_enable $role [lindex $copies 0]]
        }
        dict set ::enables $role $chosen
        lassign $chosen net level
        puts [format "Metal change: %-14s enable %s, selecting at %d" $role [$net getName] $level]
    }
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

proc connect {role pin kind args} {
    set inst [dict get $::roles $role]
    set term [$inst findITerm $pin]
    set old [$term getNet]
    set net [source_net $role $kind {*}$args]
    if {$net eq ""} {
        utl::error FLW 165 "Metal change: no net with room for $role/$pin"
    }
    if {[load_count $net] >= $::max_loads} {
        utl::error FLW 166 "Metal change: [$net getName] has no room for $role/$pin"
    }
    if {$old ne "NULL"} {
        if {![string match spare_* [$old getName]]} {
            utl::error FLW 167 "Metal change: $role/$pin is on [$old getName], not on a spare tie"
        }
        $old setDoNotTouch 0
        if {[lsearch -exact $::taken_nets [$old getName]] < 0} {
            lappend ::taken_nets [$old getName]
        }
        $term disconnect
        touch $old
    }
    $term connect $net
    touch $net
    puts [format "Metal change: %-26s <- %s" "$role/$pin" [$net getName]]
}

# A MUX2 that takes the new value while its enable selects, else the other
# value, each source as connect takes it
proc select {role new other} {
    if {[lindex [dict get $::enables $role] 1]} {
        connect $role A0 {*}$other
        connect $role A1 {*}$new
    } else {
        connect $role A0 {*}$new
        connect $role A1 {*}$other
    }
    connect $role S enable
}

# Whether a load pin leads, through logic alone, to one of the pins that
# decide the next state of the register that drives it: the hold path of a
# register with an enable, on its data pin or on the enable of its clock gate
proc in_hold_path {term own depth} {
    if {[lsearch -exact $own $term] >= 0} {
        return 1
    }
    set nets {}
    foreach out [[$term getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
        }
    }
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                if {[lsearch -exact $own $load] >= 0} {
                    return 1
                }
                set inst [$load getInst]
                if {[[$inst getMaster] isSequential]} {
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

# Every load of a register's value moves to the gated select, and every
# load of its complement to a spare inverter of the select, taken only
# where there is such a load. The pins named in keep, the register's own
# hold path and the change's spares keep their nets.
proc move_loads {register select keep} {
    set inst [find_register $register]
    set own [next_state_pins $inst]
    set moves {}
    foreach polarity {value complement} role [list $select ${select}_n] {
        set term [register_output $inst $polarity]
        if {$term eq "" || [$term getNet] eq "NULL"} {
            continue
        }
        set loads {}
        set kept 0
        foreach load [[$term getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            if {[lsearch -exact $keep [[$load getMTerm] getName]] >= 0
                || [lsearch -exact $::taken_cells [[$load getInst] getName]] >= 0
                || [in_hold_path $load $own 4]} {
                incr kept
                continue
            }
            lappend loads $load
        }
        if {[llength $loads]} {
            lappend moves [list [$term getNet] $role $loads $kept]
        }
    }

    # Inverters on the select first, then the loads
    foreach move $moves {
        lassign $move net role
        if {$role ne $select} {
            spare $role inv $select
            connect $role A spare $select Y
        }
    }
    foreach move $moves {
        lassign $move net role loads kept
        set target [net_of_pin [dict get $::roles $role] Y full_off_$role]
        if {[on_frozen_layer $net]} {
            foreach load $loads {
                rebuild_load $load $target
            }
            touch $target
            puts "Metal change: [llength $loads] loads of [$net getName] formed again on [$target getName], $kept kept"
            continue
        }
        foreach load $loads {
            $load disconnect
            $load connect $target
        }
        touch $net
        touch $target
        puts "Metal change: [llength $loads] loads of [$net getName] moved to [$target getName], $kept kept"
    }
}

# A load on a net with wires on a frozen layer cannot leave it, so its gate
# is formed again on spares that read the new value, and the last of them
# takes over the gate's output net. The old gate stays on its inputs, with
# its output left open. A gate with no spare of its kind is formed from two
# inputs' AND (a NAND2 and an inverter): a NAND3 as a NAND2 of that AND and
# the third input, an A22OI as an A21OI with the AND of the loaded pair.
proc rebuild_load {load target} {
    set gate [$load getInst]
    set master [[$gate getMaster] getName]
    set output [$gate findITerm Y]
    set result [$output getNet]
    if {$result eq "NULL" || [on_frozen_layer $result]} {
        utl::error FLW 179 "Metal change: the output of [$gate getName] cannot be routed again"
    }
    set role rebuilt_[string trim [regsub -all {[^A-Za-z0-9]+} [$gate getName] _] _]
    lassign [centre_of $gate] x y

    set sources [dict create]
    foreach term [$gate getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set pin [[$term getMTerm] getName]
        if {$term eq $load} {
            dict set sources $pin [list net $target]
        } elseif {[set source [input_source [$term getNet] ${role}_$pin $x $y]] ne ""} {
            dict set sources $pin $source
        } else {
            utl::error FLW 179 "Metal change: input $pin of [$gate getName] can take no load"
        }
    }
    set load_pin [[$load getMTerm] getName]

    if {[set kind [gate_kind $gate]] ne ""} {
        take $role [nearest_spare $kind $x $y]
        dict for {pin source} $sources {
            connect $role $pin {*}$source
        }
    } elseif {[string match sg13g2_nand3_* $master]} {
        set pair [lsearch -all -inline -not -exact {A B C} $load_pin]
        and_of ${role}_and [dict get $sources [lindex $pair 0]] [dict get $sources [lindex $pair 1]] $x $y
        take $role [nearest_spare nand2 $x $y]
        connect $role A spare ${role}_and Y
        connect $role B {*}[dict get $sources $load_pin]
    } elseif {[string match sg13g2_a22oi_* $master]} {
        set loaded [string index $load_pin 0]
        set other [expr {$loaded eq "A" ? "B" : "A"}]
        and_of ${role}_and [dict get $sources ${loaded}1] [dict get $sources ${loaded}2] $x $y
        take $role [nearest_spare a21oi $x $y]
        connect $role A1 {*}[dict get $sources ${other}1]
        connect $role A2 {*}[dict get $sources ${other}2]
        connect $role B1 spare ${role}_and Y
    } else {
        utl::error FLW 179 "Metal change: [$gate getName] reads a frozen net and has no spare form"
    }
    $output disconnect
    [[dict get $::roles $role] findITerm Y] connect $result
    touch $result
    puts "Metal change: [$gate getName] formed again on [[dict get $::roles $role] getName], driving [$result getName]"
}

# AND of two sources on a spare NAND2 and inverter, the inverter as role
proc and_of {role first second x y} {
    take ${role}_n [nearest_spare nand2 $x $y]
    connect ${role}_n A {*}$first
    connect ${role}_n B {*}$second
    take $role [nearest_spare inv $x $y]
    connect $role A spare ${role}_n Y
}

# ------------------------------------------------------------------------------
# Reconnection and incremental routing
# ------------------------------------------------------------------------------

# New wires stay on Metal2 to Metal4, so that Metal5, Via4 and the top
# layers keep their masks. A net that is routed again loses all its wires,
# so none may have any on those layers.
set ::frozen_layers {Metal5 TopMetal1 TopMetal2}
source $::env(FASTROUTE_TCL)
set_routing_layers -signal Metal2-Metal4
global_route -start_incremental

set ::reset_root [reset_root]
puts "Metal change: synchronized pix reset tree from [$::reset_root getName]"
source $::env(PROJECT_DIR)/flow/metal_connections.tcl

foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {[on_frozen_layer $net]} {
        utl::error FLW 168 "Metal change: $name has wires on [wire_layers $net], which stay frozen"
    }
}
foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Metal change: [llength $::taken_cells] spare cells and [llength $::taken_nets] tie nets taken,\
      [dict size $::touched] nets to route again"

global_route -end_incremental

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -verbose 1 {*}$arguments
check_antennas -report_file $::env(REPORTS_DIR)/metal_antennas.rpt

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set stream [open $::env(RESULTS_DIR)/spares_used.txt w]
puts $stream "# Spare cells and tie nets taken by the metal change, written by flow/metal_change.tcl"
foreach name $::taken_cells {
    puts $stream "cell $name"
}
foreach name $::taken_nets {
    puts $stream "net  $name"
}
close $stream

set stream [open $::env(RESULTS_DIR)/nets_changed.txt w]
puts $stream "# Nets whose wires the metal change laid again, written by flow/metal_change.tcl"
foreach name [lsort [dict keys $::touched]] {
    puts $stream $name
}
close $stream

write_db $::env(RESULTS_DIR)/6_1_fill.odb
