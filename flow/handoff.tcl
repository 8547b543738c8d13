source flow/common.tcl

set step $::env(HANDOFF_STEP)
set handoff_dir $build_dir/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff_dir $::env(HANDOFF_DIR)
}
set model_sdc_dir $build_dir/model_sdc
if {[info exists ::env(MODEL_SDC_DIR)]} {
    set model_sdc_dir $::env(MODEL_SDC_DIR)
}
set corner_libs [dict create ss $slow_libs ff $fast_libs]
set corner_names [dict create ss SS ff FF]
set ::clock_tree_built 1

# One corner a session, with that corner's libraries alone, because with both loaded a fast view
# gets slow delays.
proc load_corner {corner} {
    set libs [dict get $::corner_libs $corner]
    read_lefs
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $::build_dir/final.odb
    set loaded {}
    set libraries [sta::liberty_library_iterator]
    while {[$libraries has_next]} {
        lappend loaded [[$libraries next] filename]
    }
    $libraries finish
    set foreign {}
    foreach file $loaded {
        if {$file ni $libs} {
            lappend foreign [file tail $file]
        }
    }
    if {[llength $foreign] || [llength $loaded] != [llength $libs]} {
        error "the $corner session holds [llength $loaded] libraries for the corner's [llength $libs], foreign: $foreign"
    }
    return $loaded
}

# Slack of each path group and end point of a report_checks -format end, as a dict of group and end point
proc endpoint_slack {text} {
    set slacks [dict create]
    set group ""
    foreach line [split $text \n] {
        if {[regexp {^(?:max|min)_delay/\S+ group (.+)$} $line -> group]} {
            continue
        }
        if {$group ne "" && [regexp {^(\S+) .*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} $line -> endpoint slack]} {
            dict set slacks [list $group $endpoint] $slack
        }
    }
    return $slacks
}

proc all_endpoints {delay} {
    with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 10000000 \
        -endpoint_path_count 1 -format end -digits 3]
    return $text
}

# Worst slack, total negative slack and failing end points of each path group
proc group_slack {slacks} {
    set groups [dict create]
    dict for {key slack} $slacks {
        set group [lindex $key 0]
        if {![dict exists $groups $group]} {
            dict set groups $group [list $slack 0.0 0]
        }
        lassign [dict get $groups $group] worst total count
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
        dict set groups $group [list [expr {min($worst, $slack)}] $total $count]
    }
    return $groups
}

switch $step {
    abstract {
        load_stage final
        set block [ord::get_db_block]

        # ABSTRACT
        # Every layer from M1 to M9 carries our wires or the mesh across the whole die, so the top has no
        # room to route over the block. Each layer in use is blocked whole, which keeps the view small and
        # gives the top's router no gaps between our wires to try.
        write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
        puts [format "handoff abstract: %s.lef, %.2f x %.2f um, %d pins" $top \
            [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]] [llength [$block getBTerms]]]

        # PARASITICS
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $handoff_dir/$top.spef
        puts "handoff parasitics: $top.spef, [llength [$block getNets]] nets"
    }

    ss -
    ff {
        # TIMING MODEL
        set loaded [load_corner $step]

        # The SPEF comes first, so that the port budgets count from the extracted clock arrivals. The
        # constraints are the func copy without set_driving_cell.
        read_spef $handoff_dir/$top.spef
        read_sdc $model_sdc_dir/func.sdc
        set scene [lindex [lmap scene [sta::scenes] {$scene name}] 0]
        lassign [scene_slack $scene max] setup
        lassign [scene_slack $scene min] hold
        write_timing_model -library_name ${top}_$step -cell_name $top $handoff_dir/${top}_$step.lib
        puts [format "handoff %s: %s_%s.lib from %d libraries, func setup slack %s ps, hold slack %s ps,\
            mean clk arrival %.1f ps" $step $top $step [llength $loaded] $setup $hold [mean_clock_arrival clk]]
    }

    timing {
        # MODE TIMING
        # One mode at one corner on the hand-off parasitics. The constraints are read after the SPEF,
        # so that the port budgets count from the extracted clock arrivals.
        set mode $::env(HANDOFF_MODE)
        set corner $::env(HANDOFF_CORNER)
        set name ${mode}_$corner
        set work_dir $::env(HANDOFF_WORK)
        file mkdir $work_dir $handoff_dir/timing $handoff_dir/sdc
        load_corner $corner
        source flow/sdc_record.tcl
        sdc_record::start
        read_spef $handoff_dir/$top.spef
        read_sdc $sdc_dir/$mode.sdc

        set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
        if {$clocks ne [lsort $clock_ports]} {
            error "$mode gives the clocks {$clocks}, not {$clock_ports}"
        }
        set arrivals {}
        foreach clock $clocks {
            lappend arrivals [format "%s %.1f ps" $clock [mean_clock_arrival $clock]]
        }

        # SUMMARY
        foreach delay {max min} {
            set text [all_endpoints $delay]
            set out [open $work_dir/$name.$delay.end w]
            puts $out $text
            close $out
            set groups($delay) [group_slack [endpoint_slack $text]]
            if {[dict size $groups($delay)] == 0} {
                error "no $delay paths in $mode at $corner"
            }
        }
        set out [open $handoff_dir/timing/$name.rpt w]
        puts $out "$top in mode $mode at the [dict get $corner_names $corner] corner, on $top.spef and the constraints\
            $sdc_dir/$mode.sdc"
        puts $out "Mean clock arrival at the registers: [join $arrivals {, }]"
        puts $out ""
        puts $out "PATH GROUPS (ps)"
        set row "%-12s %10s %10s %6s %10s %10s %6s"
        puts $out [format $row group "setup wns" "setup tns" fails "hold wns" "hold tns" fails]
        set worst [dict create]
        foreach delay {max min} {
            dict set worst $delay [list "" "" 0.0 0]
        }
        foreach group [lsort [dict keys [dict merge $groups(max) $groups(min)]]] {
            set fields [list $group]
            foreach delay {max min} {
                if {![dict exists $groups($delay) $group]} {
                    lappend fields - - -
                    continue
                }
                lassign [dict get $groups($delay) $group] slack total count
                lappend fields [format %.2f $slack] [format %.2f $total] $count
                lassign [dict get $worst $delay] worst_slack worst_group sum fails
                if {$worst_slack eq "" || $slack < $worst_slack} {
                    lassign [list $slack $group] worst_slack worst_group
                }
                dict set worst $delay [list $worst_slack $worst_group [expr {$sum + $total}] [expr {$fails + $count}]]
            }
            puts $out [format $row {*}$fields]
        }
        lassign [dict get $worst max] setup setup_group setup_total setup_fails
        lassign [dict get $worst min] hold hold_group hold_total hold_fails
        puts $out [format $row all [format %.2f $setup] [format %.2f $setup_total] $setup_fails \
            [format %.2f $hold] [format %.2f $hold_total] $hold_fails]

        # WORST PATHS
        foreach delay {max min} title {SETUP HOLD} {
            with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 3 \
                -endpoint_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout} -digits 2]
            puts $out "\nWORST $title PATHS, THREE A PATH GROUP\n"
            puts $out [string trim $text]
        }
        close $out

        set slack_table [open $work_dir/$name.slack w]
        foreach delay {max min} {
            dict for {group figures} $groups($delay) {
                puts $slack_table [join [list $delay $group {*}$figures] \t]
            }
        }
        close $slack_table

        # CONSTRAINTS FOR THE HAND-OFF
        write_sdc $work_dir/$name.raw.sdc
        set header "# $top in mode $mode at the [dict get $corner_names $corner] corner. Each port delay is a plain\
            number from the clock edge at\n# the port: the budget of the mode's constraints plus the clock arrival at\
            its reference register\n# on this corner's extracted clock tree."
        lassign [sdc_record::plain_copy $work_dir/$name.raw.sdc $handoff_dir/sdc/$name.sdc $header] converted bounds
        set settings [sdc_record::write_records $work_dir/$name.constraints]

        # The timer's own arrival at each input port must equal the number written for it.
        set ports 0
        set written [dict create]
        set in [open $handoff_dir/sdc/$name.sdc]
        while {[gets $in line] >= 0} {
            set pattern {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$}
            if {[regexp $pattern $line -> delay clock side port]} {
                dict set written $port $clock $side $delay
            }
        }
        close $in
        dict for {port clocks} $written {
            with_output_to_variable text [list report_arrival -digits 4 [get_ports $port]]
            dict for {clock sides} $clocks {
                if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
                    error "no arrival of $clock at the input $port"
                }
                if {abs($early - [dict get $sides min]) > 0.01 || abs($late - [dict get $sides max]) > 0.01} {
                    error "$port arrives at $early:$late ps, and sdc/$name.sdc gives\
                        [dict get $sides min]:[dict get $sides max]"
                }
            }
            incr ports
        }
        if {$ports == 0} {
            error "sdc/$name.sdc gives no input delay"
        }

        puts [format "handoff timing %s %s: setup %.2f ps (%s), hold %.2f ps (%s), failing end points %d setup,\
            %d hold" $mode $corner $setup $setup_group $hold $hold_group $setup_fails $hold_fails]
        puts "handoff sdc/$name.sdc: $converted port delays made plain, $ports inputs arrive as written,\
            $bounds output bounds shortened, $settings settings recorded"
    }

    sdc {
        # CONSTRAINTS READ BACK
        # The hand-off netlist and one corner's libraries, and the written SDC read from its own folder,
        # so that no file of the project is at hand. What it sets is compared with the record of the
        # mode's own constraints.
        set name $::env(HANDOFF_SDC)
        set corner [lindex [split $name _] end]
        foreach lib [dict get $corner_libs $corner] {
            read_liberty $lib
        }
        read_verilog $handoff_dir/$top.v
        link_design $top
        source flow/sdc_record.tcl
        set expected [sdc_record::read_records $::env(HANDOFF_RECORD)]
        sdc_record::start
        set project_dir [pwd]
        cd $handoff_dir/sdc
        set in [open $name.sdc]
        set text [read $in]
        close $in
        if {[regexp -line {^\s*(source|package|proc)\M.*$} $text line]} {
            puts "handoff sdc: $name.sdc needs more than itself: $line"
            exit 1
        }
        if {[catch {read_sdc $name.sdc} message]} {
            puts "handoff sdc: $name.sdc does not read on its own: $message"
            exit 1
        }
        cd $project_dir
        set found [sdc_record::resolved]
        foreach line $sdc_record::unchecked {
            dict set found "unchecked $line" 1
        }

        set kinds {
            input_delay "port delays" output_delay "port delays" false_path exceptions max_delay exceptions
            min_delay exceptions multicycle_path exceptions clock_groups exceptions case "case values"
            clock clocks propagated clocks uncertainty clocks derate environment load environment
            driving_cell environment unchecked "not compared"
        }
        set counts [dict create]
        set differ {}
        set missing {}
        set extra {}
        dict for {key value} $expected {
            set kind [dict get $kinds [lindex $key 0]]
            dict incr counts $kind
            if {![dict exists $found $key]} {
                lappend missing $key
            } elseif {[string is double -strict $value] ? abs($value - [dict get $found $key]) > 0.001
                      : $value ne [dict get $found $key]} {
                lappend differ "$key: [dict get $found $key] here, $value in the mode's constraints"
            }
        }
        dict for {key value} $found {
            if {![dict exists $expected $key]} {
                lappend extra $key
            }
        }
        set unchecked [expr {[dict exists $counts "not compared"] ? [dict get $counts "not compared"] : 0}]
        set summary [lmap kind {"port delays" exceptions "case values" clocks environment} {
            format "%d %s" [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}] $kind
        }]
        puts [format "handoff sdc %s.sdc: %d settings against the mode's own (%s), %d differ, %d missing, %d extra,\
            %d not compared" $name [dict size $expected] [join $summary {, }] [llength $differ] [llength $missing] \
            [llength $extra] $unchecked]
        foreach {label keys} [list differs $differ missing $missing extra $extra] {
            foreach key [lrange $keys 0 9] {
                puts "  $label: $key"
            }
            if {[llength $keys] > 10} {
                puts "  ... [expr {[llength $keys] - 10}] more"
            }
        }
        if {[llength $differ] || [llength $missing] || [llength $extra] || $unchecked} {
            exit 1
        }
    }

    replay {
        # CONSTRAINTS ON THE LAYOUT
        # The written SDC on the final database and the hand-off parasitics, without the clock arrival
        # procedures. No end point may be timed more leniently than with the mode's own constraints.
        # Output paths may come out stricter, because a plain delay loses the clock reconvergence
        # credit that the reference register's shared clock path gave.
        set name $::env(HANDOFF_SDC)
        set corner [lindex [split $name _] end]
        set work_dir $::env(HANDOFF_WORK)
        load_corner $corner
        read_spef $handoff_dir/$top.spef
        read_sdc $handoff_dir/sdc/$name.sdc
        set lenient {}
        set missing {}
        set extra {}
        set stricter 0
        set strictest 0.0
        set compared 0
        foreach delay {max min} {
            set in [open $work_dir/$name.$delay.end]
            set expected [endpoint_slack [read $in]]
            close $in
            if {[dict size $expected] == 0} {
                error "no end points in $work_dir/$name.$delay.end"
            }
            set found [endpoint_slack [all_endpoints $delay]]
            dict for {key slack} $expected {
                incr compared
                if {![dict exists $found $key]} {
                    lappend missing "$delay [join $key {, }]"
                    continue
                }
                set change [expr {[dict get $found $key] - $slack}]
                if {$change > 0.01} {
                    lappend lenient [format "%s %s: slack %.3f ps here, %.3f ps with the mode's own" $delay \
                        [join $key {, }] [dict get $found $key] $slack]
                } elseif {$change < -0.01} {
                    incr stricter
                    set strictest [expr {min($strictest, $change)}]
                }
            }
            dict for {key slack} $found {
                if {![dict exists $expected $key]} {
                    lappend extra "$delay [join $key {, }]"
                }
            }
        }
        puts [format "handoff replay sdc/%s.sdc: %d end points against the mode's own constraints, %d more lenient,\
            %d missing, %d extra, %d stricter by up to %.2f ps" $name $compared [llength $lenient] [llength $missing] \
            [llength $extra] $stricter [expr {-$strictest}]]
        foreach {label lines} [list "more lenient" $lenient missing $missing extra $extra] {
            foreach line [lrange $lines 0 9] {
                puts "  $label: $line"
            }
            if {[llength $lines] > 10} {
                puts "  ... [expr {[llength $lines] - 10}] more"
            }
        }
        if {[llength $lenient] || [llength $missing] || [llength $extra]} {
            exit 1
        }
    }

    check {
        # READ-BACK CHECK
        # The abstract and both models are read into a session without a design, and their pins are
        # held to the ports of the hand-off netlist.
        set ports [dict create]
        set in [open $handoff_dir/$top.v]
        while {[gets $in line] >= 0} {
            set declaration {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;}
            if {[regexp $declaration $line -> direction msb lsb name]} {
                if {$msb eq ""} {
                    dict set ports $name $direction
                    continue
                }
                for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        }
        close $in
        if {[dict size $ports] == 0} {
            error "$top.v declares no ports"
        }

        read_lef $tech_lef
        if {[catch {read_lef $handoff_dir/$top.lef} message]} {
            puts "handoff check: $top.lef does not read: $message"
            exit 1
        }
        set master [[ord::get_db] findMaster $top]
        if {$master eq "NULL"} {
            puts "handoff check: $top.lef has no macro $top"
            exit 1
        }
        set pins [dict create]
        set supplies {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supplies [$mterm getName]
            } else {
                dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
            }
        }
        set views [list $top.lef $pins]

        foreach corner {ss ff} {
            set lib_file $handoff_dir/${top}_$corner.lib
            if {[catch {read_liberty $lib_file} message]} {
                puts "handoff check: ${top}_$corner.lib does not read: $message"
                exit 1
            }
            set pins [dict create]
            set clocks {}
            foreach pin [get_lib_pins ${top}_$corner/$top/*] {
                dict set pins [get_name $pin] [get_property $pin direction]
                if {[get_property $pin is_clock]} {
                    lappend clocks [get_name $pin]
                }
            }
            set clocks [lsort $clocks]
            if {$clocks ne [lsort $clock_ports]} {
                puts "handoff check: ${top}_$corner.lib has the clocks {$clocks}, not {$clock_ports}"
                exit 1
            }
            lappend views ${top}_$corner.lib $pins
        }

        set failed 0
        foreach {view pins} $views {
            set missing {}
            set extra {}
            set turned {}
            dict for {name direction} $ports {
                if {![dict exists $pins $name]} {
                    lappend missing $name
                } elseif {[dict get $pins $name] ne $direction} {
                    lappend turned $name
                }
            }
            foreach name [dict keys $pins] {
                if {![dict exists $ports $name]} {
                    lappend extra $name
                }
            }
            puts [format "handoff check: %s, %d pins against %d ports of %s.v, %d missing, %d extra,\
                %d of another direction" $view [dict size $pins] [dict size $ports] $top [llength $missing] [llength $extra] [llength $turned]]
            foreach {label names} [list missing $missing extra $extra "other direction" $turned] {
                if {[llength $names]} {
                    puts "  $label: [lrange $names 0 9][expr {[llength $names] > 10 ? " ..." : ""}]"
                    set failed 1
                }
            }
        }
        if {[lsort $supplies] ne {VDD VSS}} {
            puts "handoff check: $top.lef has the supply pins {$supplies}, not {VDD VSS}"
            set failed 1
        }
        if {$failed} {
            exit 1
        }
        puts "handoff check: passed"
    }

    default {
        error "HANDOFF_STEP is abstract, ss, ff, timing, sdc, replay or check, not $step"
    }
}
