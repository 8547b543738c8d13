source flow/common.tcl

# BARS
# Arrival is the midpoint of the early and late arrival of the rising clock edge at the pin. The skew
# bar is the tree builder's 30 ps, which it meets on placement estimates, plus 10 ps for the routed wires.
set insertion_limit 400               ;# ps, latest register arrival
set skew_limit 40                     ;# ps, latest minus earliest register arrival
set checked_clocks {clk pclk tck}

foreach name {CHECK_DB CHECK_DIR} {
    if {![info exists ::env($name)]} {
        error "clock skew: $name is not set"
    }
}
set database $::env(CHECK_DB)
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir

# TIMING
set_thread_count 4
read_libraries
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# Routed wires, extracted as for the final report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $check_dir/clock_skew.spef
read_spef $check_dir/clock_skew.spef

# ARRIVALS
# Count, min, mean and max of the arrivals at the pins. A pin that the clock does not reach is an error.
proc arrival_figures {pins} {
    if {![llength $pins]} {
        return {0 0 0 0}
    }
    set times {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            error "clock skew: no clock arrival at [get_full_name $pin] ($early:$late)"
        }
        lappend times [expr {($early + $late) / 2.0}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

set failures 0
proc verdict {passed text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
    if {!$passed} {
        incr ::failures
    }
}

# A register on the falling edge would need the arrival of the fall, which is not measured here.
set falling [all_registers -fall_clock [all_clocks] -edge_triggered -clock_pins]
if {[llength $falling]} {
    error "clock skew: [llength $falling] registers take a falling clock edge, such as [get_full_name [lindex $falling 0]]"
}

puts "clock arrival in ps, func mode, slow corner, extracted wires of $database"
puts [format "%-6s %-12s %7s %8s %8s %8s %8s" clock sinks count min mean max spread]
foreach clock $checked_clocks {
    # SINKS
    set registers {}
    set srams {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] in $macro_masters} {
            lappend srams $pin
        } else {
            lappend registers $pin
        }
    }
    set latches [all_registers -clock [get_clocks $clock] -level_sensitive -clock_pins]
    set gates {}
    foreach cell [get_cells -filter "is_clock_gate == 1"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock] && $clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
                lappend gates $pin
            }
        }
    }

    # TABLE
    foreach {group pins} [list registers $registers latches $latches SRAMs $srams "clock gates" $gates] {
        set figures($group) [arrival_figures $pins]
        lassign $figures($group) count low mean high
        if {$count} {
            puts [format "%-6s %-12s %7d %8.1f %8.1f %8.1f %8.1f" $clock $group $count $low $mean $high \
                [expr {$high - $low}]]
        }
    }
    lassign $figures(SRAMs) sram_count sram_low sram_mean
    lassign $figures(registers) count low mean high
    if {$sram_count} {
        puts [format "%-6s SRAM pins %.1f ps ahead of the register mean on average" $clock [expr {$mean - $sram_mean}]]
    }

    # VERDICTS
    if {!$count} {
        verdict 0 "$clock insertion delay: the clock reaches no register"
        continue
    }
    verdict [expr {$high <= $insertion_limit}] [format "%s insertion delay: latest register arrival %.1f ps, bar %d ps" \
        $clock $high $insertion_limit]
    verdict [expr {$high - $low <= $skew_limit}] [format "%s register skew: %.1f ps over %d registers, bar %d ps" \
        $clock [expr {$high - $low}] $count $skew_limit]
}

puts "$failures failed"
if {$failures} {
    exit 1
}
