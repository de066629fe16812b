# ==============================================================================
# metal_enables.tcl    Load enables of registers, found in the netlist
# ==============================================================================

# Ports that functional mode holds, as its constraints set them
set ::held_ports {scan_en 0 test_mode 0}

# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

# A function becomes a Tcl expression over the array "in". Each entry is a
# truth table held as an integer with one bit for each input case, so that
# one evaluation covers every case at once.
namespace eval liberty_function {
    variable tokens {}
    variable position 0
}

proc liberty_function::compile {text} {
    variable tokens
    variable position
    set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!()*&+|^']|[01]} $text]
    set position 0
    set result [parse_or]
    if {$position != [llength $tokens]} {
        error "cannot read the function \"$text\""
    }
    return $result
}

proc liberty_function::peek {} {
    variable tokens
    variable position
    return [lindex $tokens $position]
}

proc liberty_function::take {} {
    variable tokens
    variable position
    incr position
    return [lindex $tokens $position-1]
}

# Precedence from low to high: OR, AND (also by juxtaposition), XOR, NOT
proc liberty_function::parse_or {} {
    set result [parse_and]
    while {[peek] in {+ |}} {
        take
        set result "($result | [parse_and])"
    }
    return $result
}

proc liberty_function::parse_and {} {
    set result [parse_xor]
    while {[peek] in {* &} || [regexp {^([A-Za-z_01(!])} [peek]]} {
        if {[peek] in {* &}} {
            take
        }
        set result "($result & [parse_xor])"
    }
    return $result
}

proc liberty_function::parse_xor {} {
    set result [parse_not]
    while {[peek] eq "^"} {
        take
        set result "($result ^ [parse_not])"
    }
    return $result
}

proc liberty_function::parse_not {} {
    if {[peek] eq "!"} {
        take
        return "(~[parse_not])"
    }
    set token [take]
    if {$token eq "("} {
        set result [parse_or]
        if {[take] ne ")"} {
            error "unbalanced parenthesis"
        }
    } elseif {$token eq "0"} {
        set result 0
    } elseif {$token eq "1"} {
        set result -1
    } elseif {[regexp {^[A-Za-z_]} $token]} {
        set result "\$in($token)"
    } else {
        error "unexpected \"$token\""
    }
    while {[peek] eq "'"} {
        take
        set result "(~$result)"
    }
    return $result
}

proc liberty_function::evaluate {expression values mask} {
    array set in $values
    return [expr "($expression) & \$mask"]
}

# ------------------------------------------------------------------------------
# Cells as the libraries describe them
# ------------------------------------------------------------------------------

set ::cell_views [dict create]
set ::liberty_text [dict create]

# State names of a flip-flop or latch group, as in ff (IQ, IQN)
proc state_names {cell} {
    set file [get_property $cell filename]
    if {![dict exists $::liberty_text $file]} {
        set stream [open $file]
        dict set ::liberty_text $file [read $stream]
        close $stream
    }
    set text [dict get $::liberty_text $file]
    set name [get_property $cell name]
    if {![regexp -indices "cell\\s*\\(\\s*\"?$name\"?\\s*\\)" $text span]} {
        return {}
    }
    set start [lindex $span 1]
    set end [string first "cell (" $text $start]
    if {$end < 0} {
        set end [string length $text]
    }
    set body [string range $text $start $end]
    if {[regexp {(?:ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $body -> state complement]} {
        return [list $state $complement]
    }
    return {}
}

# Pins of a master: function, compiled function, the names that the
# function reads, and whether the pin is a clock
proc cell_view {master} {
    set name [$master getName]
    if {[dict exists $::cell_views $name]} {
        return [dict get $::cell_views $name]
    }
    set view [dict create sequential 0 clock_gate 0 state {} pins {}]
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne ""} {
        dict set view sequential [get_property $cell is_sequential]
        dict set view clock_gate [get_property $cell is_clock_gate]
        dict set view state [state_names $cell]
        foreach port [get_lib_pins -of_objects $cell] {
            set pin [get_property $port name]
            set function [get_property $port function]
            set expression ""
            set reads {}
            if {$function ne ""} {
                set expression [liberty_function::compile $function]
                set reads [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
            }
            dict set view pins $pin [dict create function $function expression $expression \
                reads $reads clock [get_property $port is_clock]]
        }
    }
    dict set ::cell_views $name $view
    return $view
}

proc pin_view {term} {
    set view [cell_view [[$term getInst] getMaster]]
    set pin [[$term getMTerm] getName]
    if {![dict exists $view pins $pin]} {
        return {}
    }
    return [dict get $view pins $pin]
}

# ------------------------------------------------------------------------------
# Registers by name
# ------------------------------------------------------------------------------

# Synthesis names a register's cell after the RTL register, with a suffix
# after a dollar sign that depends on the cell it mapped to. The database
# keeps the backslashes of escaped names, which are dropped here.
proc register_index {} {
    if {[info exists ::registers_by_name]} {
        return
    }
    set ::registers_by_name [dict create]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        set cut [string first "\$" $name]
        if {$cut > 0} {
            set name [string range $name 0 $cut-1]
        }
        dict lappend ::registers_by_name $name $inst
    }
}

proc find_register {name} {
    register_index
    if {![dict exists $::registers_by_name $name]} {
        utl::error FLW 170 "Metal change: no register $name"
    }
    set found [dict get $::registers_by_name $name]
    if {[llength $found] != 1} {
        utl::error FLW 171 "Metal change: [llength $found] cells hold register $name"
    }
    return [lindex $found 0]
}

# Output pin of a register that carries its value or its complement, by
# the state names of its Liberty cell, or nothing
proc register_output {inst polarity} {
    set state [dict get [cell_view [$inst getMaster]] state]
    set wanted [lindex $state [expr {$polarity eq "complement"}]]
    foreach term [$inst getITerms] {
        set pin [pin_view $term]
        if {[$term isOutputSignal] && $pin ne "" && $wanted ne "" && [dict get $pin function] eq $wanted} {
            return $term
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Next state of a register
# ------------------------------------------------------------------------------

proc net_driver {net} {
    set term [$net getFirstOutput]
    if {$term eq "NULL"} {
        return ""
    }
    return $term
}

# Clock gates between a register and its clock root, each as its input
# pins other than the clock. A gate passes the clock while any of them is
# high.
proc clock_gates {inst} {
    set net ""
    foreach term [$inst getITerms] {
        set pin [pin_view $term]
        if {[$term isInputSignal] && $pin ne "" && [dict get $pin clock]} {
            set net [$term getNet]
        }
    }
    set gates {}
    while {$net ne "" && $net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        if {[dict get [cell_view [$cell getMaster]] clock_gate]} {
            set enables {}
            foreach term [$cell getITerms] {
                set pin [pin_view $term]
                if {![$term isInputSignal] || $pin eq ""} {
                    continue
                }
                if {[dict get $pin clock]} {
                    set net [$term getNet]
                } else {
                    lappend enables $term
                }
            }
            lappend gates $enables
        } elseif {[combinational $net] && [llength [function_inputs $net]] == 1} {
            set net [lindex [function_inputs $net] 0]
        } else {
            break
        }
    }
    return $gates
}

# Pins whose value decides the register's next state: its data pin and the
# enables of the clock gates in front of it
proc next_state_pins {inst} {
    set pins [list [$inst findITerm D]]
    foreach gate [clock_gates $inst] {
        lappend pins {*}$gate
    }
    return $pins
}

# Input nets that a net's driver function reads, or nothing for a register,
# a clock gate, a macro or a port
proc function_inputs {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return {}
    }
    set view [cell_view [[$driver getInst] getMaster]]
    if {[dict get $view sequential] || [dict get $view clock_gate]} {
        return {}
    }
    set pin [pin_view $driver]
    if {$pin eq "" || [dict get $pin function] eq ""} {
        return {}
    }
    set inputs {}
    foreach name [dict get $pin reads] {
        set term [[$driver getInst] findITerm $name]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            return {}
        }
        lappend inputs [$term getNet]
    }
    return $inputs
}

proc combinational {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return 0
    }
    set view [cell_view [[$driver getInst] getMaster]]
    set pin [pin_view $driver]
    return [expr {![dict get $view sequential] && ![dict get $view clock_gate]
                  && $pin ne "" && [dict get $pin function] ne ""
                  && [llength [function_inputs $net]] == [llength [dict get $pin reads]]}]
}

# The port that drives a net, if any
proc net_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# Variable of a cone input: the register for either output of a flip-flop,
# so that its value and complement stay tied, else the net itself
proc input_key {net} {
    set driver [net_driver $net]
    if {$driver ne "" && [dict get [cell_view [[$driver getInst] getMaster]] sequential]
        && [llength [dict get [cell_view [[$driver getInst] getMaster]] state]] == 2} {
        return [list register [$driver getInst]]
    }
    return [list net $net]
}

proc variable_table {index count} {
    set width [expr {1 << $index}]
    set table [expr {((1 << $width) - 1) << $width}]
    for {set span [expr {2 * $width}]} {$span < (1 << $count)} {set span [expr {2 * $span}]} {
        set table [expr {$table | ($table << $span)}]
    }
    return $table
}

# Truth table of a net inside the cone, from those of its inputs
proc cone_table {net tables_name mask} {
    upvar 1 $tables_name tables
    if {[dict exists $tables $net]} {
        return [dict get $tables $net]
    }
    set driver [net_driver $net]
    set pin [pin_view $driver]
    set values {}
    foreach name [dict get $pin reads] {
        lappend values $name [cone_table [[[$driver getInst] findITerm $name] getNet] tables $mask]
    }
    set table [liberty_function::evaluate [dict get $pin expression] $values $mask]
    dict set tables $net $table
    return $table
}

# ------------------------------------------------------------------------------
# Buffer chains
# ------------------------------------------------------------------------------

# A net and the nets it copies through buffers and inverters, each with
# 1 where it is the net's complement, from the net up to the gate that
# forms it
proc chain_up {net} {
    set chain [list [list $net 0]]
    set inverted 0
    while {[combinational $net]} {
        set inputs [function_inputs $net]
        if {[llength $inputs] != 1} {
            break
        }
        set driver [net_driver $net]
        set pin [pin_view $driver]
        set name [lindex [dict get $pin reads] 0]
        set copy [liberty_function::evaluate [dict get $pin expression] [list $name 2] 3]
        if {$copy == 1} {
            set inverted [expr {!$inverted}]
        } elseif {$copy != 2} {
            break
        }
        set net [lindex $inputs 0]
        lappend chain [list $net $inverted]
    }
    return $chain
}

# Master and input nets of the gate that drives a net, which synthesis may
# duplicate for load. Empty for a net that no gate drives.
proc gate_signature {net} {
    set driver [net_driver $net]
    if {$driver eq "" || ![combinational $net]} {
        return ""
    }
    set inst [$driver getInst]
    set pins {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend pins [[$term getMTerm] getName] [[$term getNet] getName]
        }
    }
    return [list [[$inst getMaster] getName] {*}$pins]
}

# ------------------------------------------------------------------------------
# Enable finder
# ------------------------------------------------------------------------------

# Tuples of enables, one for each value in priority order, such that the
# next state equals the first value whose enable is active, else the hold
# value. Each enable is a net and the level, 1 or 0, at which it selects.
proc enable_tuples {tables next values hold care mask} {
    if {![llength $values]} {
        if {($care & ($next ^ $hold)) == 0} {
            return [list {}]
        }
        return {}
    }
    set rest [lassign $values value]
    set found {}
    dict for {net table} $tables {
        foreach level {1 0} {
            set enable [expr {$level ? $table : ~$table & $mask}]
            if {($care & $enable) == 0 || ($care & $enable & ($next ^ $value)) != 0} {
                continue
            }
            foreach tail [enable_tuples $tables $next $rest $hold [expr {$care & ~$enable & $mask}] $mask] {
                lappend found [list [list $net $level] {*}$tail]
            }
        }
    }
    return $found
}

# Nets that a net is formed from inside the cone
proc fan_in {net inside} {
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[lsearch -exact $inside $current] < 0} {
            continue
        }
        foreach input [function_inputs $current] {
            if {![dict exists $seen $input]} {
                dict set seen $input 1
                lappend queue $input
            }
        }
    }
    return [dict keys $seen]
}

# Enables of a register's new values, in priority order. The cone of its
# data pin and of its clock gates' enables grows one level of logic at a
# time, with its open ends as free inputs, until in every input case the
# next state is value 1 if enable 1 is active, else value 2 if enable 2 is,
# and so on, else the register's own value. Free inputs only add cases, so
# what holds in the cone holds in the netlist. Copies of a net through
# buffers and inverters count as one enable, and a net formed from another
# qualifying net (the OR of two enables, say) is left out. More than one
# enable, or none, stops the change. Each value's result lists the copies
# of its enable as {net level}, high-active ones first, each nearest its
# source first.
proc find_enables {register values {bound 19}} {
    set flop [find_register $register]
    set sources {}
    foreach value $values {
        lappend sources [list register [find_register $value]]
    }
    set data [$flop findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        utl::error FLW 177 "Metal change: register $register has no connected data pin D"
    }
    set data [$data getNet]
    set gates {}
    foreach gate [clock_gates $flop] {
        set nets {}
        foreach term $gate {
            lappend nets [$term getNet]
        }
        lappend gates $nets
    }
    set roots [lsort -unique [list $data {*}[concat {*}$gates]]]

    for {set depth 1} {1} {incr depth} {

        # Cone of this depth
        set level [dict create]
        foreach root $roots {
            dict set level $root 0
        }
        set inside {}
        set inputs {}
        set open 0
        set queue $roots
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {![combinational $net] || [dict exists $::held_ports [net_port $net]]} {
                lappend inputs $net
                continue
            }
            if {[dict get $level $net] >= $depth} {
                lappend inputs $net
                set open 1
                continue
            }
            lappend inside $net
            foreach input [function_inputs $net] {
                if {![dict exists $level $input]} {
                    dict set level $input [expr {[dict get $level $net] + 1}]
                    lappend queue $input
                }
            }
        }

        # Variables, the register's own first
        set keys [list [list register $flop]]
        foreach net $inputs {
            if {![dict exists $::held_ports [net_port $net]]} {
                set key [input_key $net]
                if {[lsearch -exact $keys $key] < 0} {
                    lappend keys $key
                }
            }
        }
        set count [llength $keys]
        if {$count > $bound} {
            utl::error FLW 173 "Metal change: the next state of $register has $count inputs at depth $depth,\
                over the bound of $bound, before any enable qualifies"
        }
        set mask [expr {(1 << (1 << $count)) - 1}]
        set tables [dict create]
        foreach net $inputs {
            set port [net_port $net]
            if {[dict exists $::held_ports $port]} {
                dict set tables $net [expr {[dict get $::held_ports $port] ? $mask : 0}]
                continue
            }
            set key [input_key $net]
            set table [variable_table [lsearch -exact $keys $key] $count]
            if {[lindex $key 0] eq "register"} {
                set driver [net_driver $net]
                lassign [dict get [cell_view [[$driver getInst] getMaster]] state] state complement
                set table [liberty_function::evaluate [dict get [pin_view $driver] expression] \
                    [list $state $table $complement [expr {~$table & $mask}]] $mask]
            }
            dict set tables $net $table
        }
        foreach net $inside {
            cone_table $net tables $mask
        }

        # Next state through the clock gates
        set hold [variable_table 0 $count]
        set pass $mask
        foreach gate $gates {
            set any 0
            foreach net $gate {
                set any [expr {$any | [dict get $tables $net]}]
            }
            set pass [expr {$pass & $any}]
        }
        set next [expr {(($pass & [dict get $tables $data]) | (~$pass & $hold)) & $mask}]

        # Enables, once every value is an input of the cone
        set value_tables {}
        foreach source $sources {
            set index [lsearch -exact $keys $source]
            if {$index >= 0} {
                lappend value_tables [variable_table $index $count]
            }
        }
        if {[llength $value_tables] < [llength $sources]} {
            if {!$open} {
                utl::error FLW 174 "Metal change: the next state of $register does not read [join $values {, }]"
            }
            continue
        }
        set tuples [enable_tuples $tables $next $value_tables $hold $mask $mask]
        if {[llength $tuples]} {
            break
        }
        if {!$open} {
            utl::error FLW 175 "Metal change: no net of the next state of $register selects [join $values {, }]"
        }
    }

    # One signal for each value
    set result {}
    for {set position 0} {$position < [llength $values]} {incr position} {
        set groups [dict create]
        foreach tuple $tuples {
            lassign [lindex $tuple $position] net selecting
            set chain [chain_up $net]
            set root [lindex $chain end 0]
            foreach link $chain {
                lassign $link copy inverted
                dict set groups $root $copy [expr {$selecting ^ $inverted}]
            }
        }
        set kept {}
        dict for {root members} $groups {
            set formed_from_other 0
            dict for {member selecting} $members {
                foreach input [fan_in $member $inside] {
                    dict for {other copies} $groups {
                        if {$other ne $root && [dict exists $copies $input]} {
                            set formed_from_other 1
                        }
                    }
                }
            }
            if {!$formed_from_other} {
                lappend kept $root
            }
        }

        # Gates of one master on the same input nets are one signal, and
        # their copies are merged under the first
        set merged {}
        foreach root $kept {
            set signature [gate_signature $root]
            set same ""
            foreach other $merged {
                if {$signature ne "" && [gate_signature $other] eq $signature} {
                    set same $other
                }
            }
            if {$same eq ""} {
                lappend merged $root
                continue
            }
            dict for {copy selecting} [dict get $groups $root] {
                dict set groups $same $copy $selecting
            }
            puts "Metal change: [$root getName] duplicates [$same getName]"
        }
        set kept $merged

        set value [lindex $values $position]
        if {[llength $kept] != 1} {
            set names {}
            foreach root [dict keys $groups] {
                lappend names [$root getName]
            }
            utl::error FLW 176 "Metal change: no unique enable of $value into $register,\
                [llength $kept] of the signals [join $names {, }] qualify"
        }
        set root [lindex $kept 0]

        # Copies in order of preference
        set copies {}
        dict for {copy selecting} [dict get $groups $root] {
            lappend copies [list $copy $selecting [expr {[llength [chain_up $copy]] - 1}]]
        }
        set ordered {}
        foreach wanted {1 0} {
            foreach copy [lsort -integer -index 2 $copies] {
                if {[lindex $copy 1] == $wanted} {
                    lappend ordered [lrange $copy 0 1]
                }
            }
        }
        lappend result $ordered

        set remaining {}
        foreach tuple $tuples {
            if {[dict exists $groups $root [lindex $tuple $position 0]]} {
                lappend remaining $tuple
            }
        }
        set tuples $remaining
        puts [format "Metal change: enable of %s into %s formed at %s (copies %d), depth %d, %d inputs" \
            $value $register [$root getName] [llength $ordered] $depth $count]
    }
    return $result
}
