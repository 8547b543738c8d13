# SDC RECORD
# Each SDC command of a session is wrapped and keeps what it sets as one line an object, so that two
# files that write the same constraints differently give the same lines. A port delay that counts
# from a reference pin is kept with the clock arrival at that pin added, as the timer applies it.
namespace eval sdc_record {
    variable records [dict create]
    variable references [dict create]
    variable arrivals [dict create]
    variable unchecked {}

    # command, options that take a value, and the procedure that keeps it
    variable commands {
        create_clock {-name -period -waveform -comment} clock_value
        set_propagated_clock {} propagated
        set_clock_uncertainty {-from -to -rise_from -rise_to -fall_from -fall_to} uncertainty
        set_input_delay {-clock -reference_pin} port_delay
        set_output_delay {-clock -reference_pin} port_delay
        set_false_path {-from -to -through -rise_from -rise_to -rise_through -fall_from -fall_to -fall_through -comment}
            exception
        set_max_delay {-from -to -through -rise_from -rise_to -rise_through -fall_from -fall_to -fall_through -comment}
            exception
        set_min_delay {-from -to -through -rise_from -rise_to -rise_through -fall_from -fall_to -fall_through -comment}
            exception
        set_multicycle_path {-from -to -through -rise_from -rise_to -rise_through -fall_from -fall_to -fall_through
            -comment} exception
        set_case_analysis {} case_value
        set_clock_groups {-name -group -comment} clock_groups
        set_timing_derate {} derate
        set_load {} load_value
        set_driving_cell {-lib_cell -library -pin -from_pin -multiply_by -input_transition_rise -input_transition_fall
            -clock} driving_cell
    }

    # Constraints that the record does not compare. A file that uses one is reported, never passed over.
    variable others {
        create_generated_clock set_clock_latency set_clock_transition set_clock_sense set_sense set_disable_timing
        set_input_transition set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width
        set_data_check group_path set_max_time_borrow set_clock_gating_check set_logic_zero set_logic_one
        set_logic_dc set_ideal_network set_ideal_latency set_ideal_transition set_resistance set_port_fanout_number
        set_wire_load_model set_wire_load_mode set_operating_conditions unset_case_analysis unset_input_delay
        unset_output_delay unset_path_exceptions unset_clock_latency unset_timing_derate unset_propagated_clock
        unset_clock_uncertainty unset_clock_groups delete_clock
    }
}

proc sdc_record::start {} {
    variable commands
    variable others
    foreach {command options handler} $commands {
        if {[info commands ::$command] eq ""} {
            error "sdc record: the session has no command $command"
        }
        rename ::$command ::sdc_record::real_$command
        proc ::$command {args} [format {
            set result [uplevel 1 [list ::sdc_record::real_%1$s {*}$args]]
            ::sdc_record::%2$s %1$s [::sdc_record::parse $args {%3$s}]
            return $result
        } $command $handler $options]
    }
    foreach command $others {
        if {[info commands ::$command] eq ""} {
            continue
        }
        rename ::$command ::sdc_record::real_$command
        proc ::$command {args} [format {
            lappend ::sdc_record::unchecked [concat %1$s $args]
            uplevel 1 [list ::sdc_record::real_%1$s {*}$args]
        } $command]
    }
}

# Options with their values, flags set to 1, and the other words in order
proc sdc_record::parse {words takes_value} {
    set options [dict create]
    set positional {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {$word in $takes_value} {
                incr index
                dict lappend options $word [lindex $words $index]
            } else {
                dict set options $word 1
            }
        } else {
            lappend positional $word
        }
    }
    return [list $options $positional]
}

proc sdc_record::number {value} {
    return [format %.4f $value]
}

# Objects as type:name. A bare word is looked up as the kind given first, as write_sdc names clocks.
proc sdc_record::names {objects {kind clock}} {
    set names {}
    foreach object $objects {
        if {[sta::is_object $object]} {
            lappend names "[string tolower [sta::object_type $object]]:[get_full_name $object]"
            continue
        }
        set found {}
        foreach getter [list get_${kind}s get_clocks get_ports get_pins get_cells] {
            set found [$getter -quiet $object]
            if {[llength $found]} {
                break
            }
        }
        if {[llength $found] == 0} {
            error "sdc record: $object matches no object"
        }
        foreach object $found {
            lappend names "[string tolower [sta::object_type $object]]:[get_full_name $object]"
        }
    }
    return [lsort -unique $names]
}

proc sdc_record::put {key value} {
    variable records
    dict set records $key $value
}

# Each pair of flags, with both when neither is given
proc sdc_record::either {options first second} {
    set chosen {}
    foreach flag [list $first $second] {
        if {[dict exists $options -$flag]} {
            lappend chosen $flag
        }
    }
    return [expr {[llength $chosen] ? $chosen : [list $first $second]}]
}

# CLOCKS
proc sdc_record::clock_value {command parsed} {
    lassign $parsed options positional
    set period [dict get $options -period]
    set waveform [list 0 [expr {$period / 2.0}]]
    if {[dict exists $options -waveform]} {
        set waveform [lindex [dict get $options -waveform] 0]
    }
    set name [expr {[dict exists $options -name] ? [lindex [dict get $options -name] 0] : ""}]
    set sources [names [concat {*}$positional] port]
    if {$name eq ""} {
        set name [lindex [split [lindex $sources 0] :] 1]
    }
    put "clock $name" "period [number $period] waveform {[lmap edge $waveform {number $edge}]} sources {$sources}"
}

proc sdc_record::propagated {command parsed} {
    lassign $parsed options positional
    foreach name [names [concat {*}$positional]] {
        put "propagated $name" 1
    }
}

proc sdc_record::uncertainty {command parsed} {
    lassign $parsed options positional
    set value [number [lindex $positional 0]]
    set between {}
    foreach side {-from -to -rise_from -rise_to -fall_from -fall_to} {
        if {[dict exists $options $side]} {
            lappend between "$side [names [concat {*}[dict get $options $side]]]"
        }
    }
    set objects [expr {[llength $between] ? [list [join $between]] : [names [concat {*}[lrange $positional 1 end]]]}]
    foreach check [either $options setup hold] {
        foreach object $objects {
            put "uncertainty $check $object" $value
        }
    }
}

# PORT DELAYS
proc sdc_record::port_delay {command parsed} {
    variable references
    lassign $parsed options positional
    set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
    set delay [lindex $positional 0]
    set clock "none"
    if {[dict exists $options -clock]} {
        set clock [lindex [names [dict get $options -clock]] 0]
    }
    set edge [expr {[dict exists $options -clock_fall] ? "fall" : "rise"}]
    set reference ""
    if {[dict exists $options -reference_pin]} {
        set reference [lindex [names [dict get $options -reference_pin] pin] 0]
    }
    set included {}
    foreach flag {-network_latency_included -source_latency_included} {
        if {[dict exists $options $flag]} {
            lappend included [string trimleft $flag -]
        }
    }
    foreach port [names [concat {*}[lrange $positional 1 end]] port] {
        foreach transition [either $options rise fall] {
            foreach side [either $options min max] {
                set key [string trim "${direction}_delay $port $clock edge=$edge $transition $side $included"]
                put $key [number $delay]
                if {$reference ne ""} {
                    dict set references $key [list $reference $clock $edge]
                } else {
                    dict unset references $key
                }
            }
        }
    }
}

# EXCEPTIONS
# One line for each start and end point, whatever groups the file made of them
proc sdc_record::exception {command parsed} {
    lassign $parsed options positional
    set kind [string map {set_ ""} $command]
    set value [expr {[llength $positional] ? [number [lindex $positional 0]] : 1}]
    set flags {}
    foreach flag {-rise -fall -ignore_clock_latency -reset_path -start -end -probe} {
        if {[dict exists $options $flag]} {
            lappend flags [string trimleft $flag -]
        }
    }
    set sides [list ""]
    if {$kind in {false_path multicycle_path}} {
        set sides [either $options setup hold]
    }
    set starts {}
    set ends {}
    set through {}
    foreach option {-from -rise_from -fall_from} {
        if {[dict exists $options $option]} {
            foreach name [names [concat {*}[dict get $options $option]] pin] {
                lappend starts "[string trimleft $option -]=$name"
            }
        }
    }
    foreach option {-to -rise_to -fall_to} {
        if {[dict exists $options $option]} {
            foreach name [names [concat {*}[dict get $options $option]] pin] {
                lappend ends "[string trimleft $option -]=$name"
            }
        }
    }
    foreach option {-through -rise_through -fall_through} {
        if {[dict exists $options $option]} {
            foreach group [dict get $options $option] {
                lappend through "[string trimleft $option -]={[names $group pin]}"
            }
        }
    }
    if {![llength $starts]} {
        set starts from=*
    }
    if {![llength $ends]} {
        set ends to=*
    }
    foreach side $sides {
        foreach start $starts {
            foreach end $ends {
                put [join [concat $kind $side [list $start $end] $through $flags]] $value
            }
        }
    }
}

proc sdc_record::case_value {command parsed} {
    lassign $parsed options positional
    set value [string map {zero 0 one 1 rising rise falling fall} [lindex $positional 0]]
    foreach name [names [concat {*}[lrange $positional 1 end]] pin] {
        put "case $name" $value
    }
}

proc sdc_record::clock_groups {command parsed} {
    lassign $parsed options positional
    set relation asynchronous
    foreach flag {-logically_exclusive -physically_exclusive} {
        if {[dict exists $options $flag]} {
            set relation [string trimleft $flag -]
        }
    }
    set groups [lsort [lmap group [dict get $options -group] {names $group}]]
    put "clock_groups $relation [dict exists $options -allow_paths] $groups" 1
}

# ENVIRONMENT
proc sdc_record::derate {command parsed} {
    lassign $parsed options positional
    set value [number [lindex $positional 0]]
    set objects [expr {[llength $positional] > 1 ? [names [concat {*}[lrange $positional 1 end]] lib_cell] : "*"}]
    set types {}
    foreach type {net_delay cell_delay cell_check} {
        if {[dict exists $options -$type]} {
            lappend types $type
        }
    }
    if {![llength $types]} {
        set types {net_delay cell_delay}
    }
    foreach side [either $options early late] {
        foreach type $types {
            foreach path [either $options clock data] {
                foreach transition [either $options rise fall] {
                    foreach object $objects {
                        put "derate $side $type $path $transition $object" $value
                    }
                }
            }
        }
    }
}

proc sdc_record::load_value {command parsed} {
    lassign $parsed options positional
    set type [expr {[dict exists $options -wire_load] ? "wire_load" : "pin_load"}]
    foreach port [names [concat {*}[lrange $positional 1 end]] port] {
        foreach transition [either $options rise fall] {
            foreach side [either $options min max] {
                put "load $port $type $transition $side" [number [lindex $positional 0]]
            }
        }
    }
}

proc sdc_record::driving_cell {command parsed} {
    lassign $parsed options positional
    set cell [lindex [dict get $options -lib_cell] 0]
    set pin [expr {[dict exists $options -pin] ? [lindex [dict get $options -pin] 0] : "-"}]
    set from [expr {[dict exists $options -from_pin] ? [lindex [dict get $options -from_pin] 0] : "-"}]
    set ramps {}
    foreach option {-input_transition_rise -input_transition_fall} {
        lappend ramps [number [expr {[dict exists $options $option] ? [lindex [dict get $options $option] 0] : 0}]]
    }
    foreach port [names [concat {*}$positional] port] {
        foreach transition [either $options rise fall] {
            foreach side [either $options min max] {
                put "driving_cell $port $transition $side" "$cell $pin $from $ramps"
            }
        }
    }
}

# REFERENCE PINS
# Early and late clock arrival at a pin for one edge of one clock, in the session's time unit
proc sdc_record::arrival {pin clock edge} {
    variable arrivals
    if {[dict exists $arrivals [list $pin $clock $edge]]} {
        return [dict get $arrivals [list $pin $clock $edge]]
    }
    set name [lindex [split $clock :] 1]
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set transition [expr {$edge eq "rise" ? "r" : "f"}]
    with_output_to_variable text [list report_arrival -digits 6 [get_pins [lindex [split $pin :] 1]]]
    foreach line [split $text \n] {
        if {[regexp "^\\($name \\$mark\\) .*\\m$transition (-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> early late]} {
            dict set arrivals [list $pin $clock $edge] [list $early $late]
            return [list $early $late]
        }
    }
    error "sdc record: no arrival of $name $edge at [lindex [split $pin :] 1]"
}

# An input delay adds to the arrival at its reference pin, late for max and early for min. An output
# delay counts back from it, early for max (setup) and late for min (hold).
proc sdc_record::plain {direction side delay arrival} {
    lassign $arrival early late
    if {$direction eq "input"} {
        return [expr {$delay + ($side eq "max" ? $late : $early)}]
    }
    return [expr {$delay - ($side eq "max" ? $early : $late)}]
}

proc sdc_record::resolved {} {
    variable records
    variable references
    set result $records
    dict for {key reference} $references {
        lassign $key kind port clock edge transition side
        set direction [lindex [split $kind _] 0]
        dict set result $key [number [plain $direction $side [dict get $records $key] [arrival {*}$reference]]]
    }
    return [dict merge $result [latency_bounds]]
}

# The timer counts the clock arrival at the reference pin of an output delay as clock latency, which
# set_max_delay and set_min_delay -ignore_clock_latency leave out. A plain number carries that arrival
# into the bound, so each such exception that ends at an output port gets a copy for that port,
# shortened by the arrival (early for max, late for min). Input delays keep their arrival under the
# same exceptions, plain or not.
proc sdc_record::latency_bounds {} {
    variable records
    variable references
    set outputs [dict create]
    dict for {key reference} $references {
        lassign $key kind port clock edge transition side
        if {$kind ne "output_delay"} {
            continue
        }
        set arrival [arrival {*}$reference]
        if {[dict exists $outputs $port] && [dict get $outputs $port] ne [list $clock $arrival]} {
            error "sdc record: $port has output delays from more than one reference"
        }
        dict set outputs $port [list $clock $arrival]
    }
    set bounds [dict create]
    dict for {key value} $records {
        set kind [lindex $key 0]
        if {$kind ni {max_delay min_delay} || "ignore_clock_latency" ni $key} {
            continue
        }
        set start [lindex $key 1]
        set end [lindex $key 2]
        set rest [lrange $key 3 end]
        dict for {port figures} $outputs {
            lassign $figures clock arrival
            set covered [expr {$end in [list to=* to=$clock to=$port]}]
            if {!$covered && [regexp {^(rise|fall)_to=(.*)$} $end -> edge target] && $target in [list $clock $port]} {
                error "sdc record: an exception to the $edge edge of $target, which the bounds at ports do not follow"
            }
            if {$covered && [string match *through=* $key]} {
                error "sdc record: an exception through pins may end at $port, which the bounds at ports do not follow"
            }
            if {$covered} {
                lassign $arrival early late
                set shift [expr {$kind eq "max_delay" ? $early : $late}]
                dict set bounds [join [concat $kind [list $start to=$port] $rest]] [number [expr {$value - $shift}]]
            }
        }
    }
    return $bounds
}

# The bounds above as SDC commands, one for each exception and value
proc sdc_record::bound_commands {} {
    set getters {port get_ports pin get_pins clock get_clocks instance get_cells net get_nets}
    set ports [dict create]
    dict for {key value} [latency_bounds] {
        set words [list set_[lindex $key 0]]
        foreach word [concat [lindex $key 1] [lrange $key 3 end]] {
            if {[regexp {^(\w+)=(\*|(\w+):(.*))$} $word -> option target type name]} {
                if {$target ne "*"} {
                    lappend words -$option "\[[dict get $getters $type] {$name}\]"
                }
            } else {
                lappend words -$word
            }
        }
        dict lappend ports [list [join $words] $value] [lindex [split [lindex $key 2] :] 1]
    }
    set lines {}
    dict for {command names} $ports {
        lassign $command words value
        lappend lines "$words -to \[get_ports {[join [lsort -dictionary $names]]}\] $value"
    }
    return $lines
}

proc sdc_record::write_records {file} {
    variable unchecked
    set records [resolved]
    set out [open $file w]
    foreach key [lsort [dict keys $records]] {
        puts $out "$key\t[dict get $records $key]"
    }
    foreach line $unchecked {
        puts $out "unchecked [string map {\t " " \n " "} $line]\t1"
    }
    close $out
    return [dict size $records]
}

proc sdc_record::read_records {file} {
    set records [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 2} {
            close $in
            error "sdc record: unread line of $file: $line"
        }
        dict set records {*}$fields
    }
    close $in
    return $records
}

# WRITTEN CONSTRAINTS
# write_sdc keeps each reference pin. The copy for the hand-off gives every port delay that has one
# as a plain number from the clock edge, so that it reads without the clock tree.
proc sdc_record::plain_copy {raw file header} {
    set in [open $raw]
    set text [read $in]
    close $in
    set out [open $file w]
    puts $out $header
    set converted 0
    foreach line [split [regsub -all {\\\n\s*} $text " "] \n] {
        set pattern {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{(\S+)\}\] (.*)$}
        if {![regexp $pattern $line -> command delay before pin after]} {
            if {[string match *-reference_pin* $line]} {
                close $out
                error "sdc record: a reference pin in a form this script does not read: $line"
            }
            puts $out $line
            continue
        }
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $before -> clock]} {
            close $out
            error "sdc record: a port delay with a reference pin and no clock: $line"
        }
        set edge [expr {[string match {*-clock_fall*} $before] ? "fall" : "rise"}]
        set arrival [arrival pin:$pin clock:$clock $edge]
        set direction [lindex [split $command _] 1]
        set sides {}
        foreach side {-min -max} {
            if {[string first " $side " " $before$after "] >= 0} {
                lappend sides $side
            }
        }
        if {[llength $sides] == 0} {
            set sides {-min -max}
            set before "$before-add_delay "
        }
        foreach side $sides {
            set value [plain $direction [string trimleft $side -] $delay $arrival]
            if {[llength $sides] > 1} {
                set words "$before$side $after"
            } else {
                set words "$before$after"
            }
            puts $out "$command [number $value] [string trim $words]"
        }
        incr converted
    }
    set bounds [bound_commands]
    if {[llength $bounds]} {
        puts $out "# Bounds of -ignore_clock_latency exceptions at output ports, shortened by the clock arrival"
        puts $out "# that the port's plain delay above carries"
        puts $out [join $bounds \n]
    }
    close $out
    return [list $converted [llength $bounds]]
}
