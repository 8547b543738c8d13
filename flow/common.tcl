source [file join [file dirname [info script]] settings.tcl]

# TOOL OPTIONS
# Options beyond OpenROAD's own come from a file in tools/, which the make include names.
set tool_options [dict create]
if {[info exists ::env(LAYOUT_OPTIONS)]} {
    source $::env(LAYOUT_OPTIONS)
}

proc tool_options {command} {
    if {[dict exists $::tool_options $command]} {
        return [dict get $::tool_options $command]
    }
    return {}
}

proc read_lefs {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach master $::macro_masters {
        read_lef $::platform_dir/lef/$master.lef
    }
}

proc read_libraries {} {
    read_lefs
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc load_stage {stage} {
    read_libraries
    read_db $::build_dir/$stage.odb
}

# Every mode at both corners, one scene each, named MODE_CORNER. The constraints are read a
# second time once the scenes stand, because the port budgets count from the clock arrivals
# that only a scene can give.
proc load_scenes {stage modes} {
    read_lefs
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    foreach lib $::fast_libs {
        if {[lsearch -exact $::slow_libs $lib] < 0} {
            read_liberty $lib
        }
    }
    read_db $::build_dir/$stage.odb
    foreach mode $modes {
        read_sdc -mode $mode $::sdc_dir/$mode.sdc
    }
    foreach mode $modes {
        define_scene ${mode}_ss -mode $mode -liberty $::slow_libs
        define_scene ${mode}_ff -mode $mode -liberty $::fast_libs
    }
    foreach mode $modes {
        read_sdc -mode $mode $::sdc_dir/$mode.sdc
    }
    source $::platform_dir/setRC.tcl
    set_wire_rc -signal -layer $::wire_layer_signal
    set_wire_rc -clock -layer $::wire_layer_clock
    set_dont_use $::dont_use
}

proc save_stage {stage} {
    file mkdir $::build_dir
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    write_verilog $::build_dir/$stage.v
}

proc load_timing {mode} {
    read_sdc $::sdc_dir/$mode.sdc
    source $::platform_dir/setRC.tcl
    set_wire_rc -signal -layer $::wire_layer_signal
    set_wire_rc -clock -layer $::wire_layer_clock
    set_dont_use $::dont_use
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CLOCK TRACING
# Walks back from a clock pin through buffers, inverters and clock gates to the port.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs {}
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} {
                lappend inputs $input
            }
        }
        set next ""
        foreach input $inputs {
            if {[[$input getMTerm] getName] eq "CLK"} {
                set next $input
            }
        }
        if {$next eq "" && [llength $inputs] == 1} {
            set next [lindex $inputs 0]
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

proc instance_excluded {name} {
    foreach pattern $::scan_exclude {
        if {[regexp "(^|\[./\])${pattern}(\[./\]|$)" $name]} {
            return 1
        }
    }
    return 0
}

# Flops that scan replaces, as a list of {inst output_pin clock}
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        regsub {_ASAP7_75t_[A-Z]+$} $master "" base
        if {![dict exists $::scan_replace $base] && $master ne $::scan_flop} {
            continue
        }
        if {[instance_excluded [$inst getName]]} {
            continue
        }
        set clock [clock_root [$inst findITerm CLK]]
        if {[lsearch -exact $::scan_clocks $clock] < 0} {
            continue
        }
        if {$master eq $::scan_flop} {
            set output QN
        } else {
            set output [dict get $::scan_replace $base]
        }
        lappend flops [list $inst $output $clock]
    }
    return $flops
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Shift hold is mended on the scan inputs only. The functional D pins and the SRAM pins see the
# same paths in capture mode, whose repair covers them, so they leave the shift scenes until
# the shift constraints are read again.
proc scan_hold_only {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
        }
    }
    set_mode shift
    set_false_path -hold -to [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"]
    set_false_path -hold -to [get_pins -of_objects [get_cells $macros] -filter "direction == input"]
    set_mode [lindex $::timing_modes 0]
}

# The TAP's test-state registers are held by case analysis in every mode, which hides the slew
# of the nets that they fan out on to every collar. Design rules are repaired with them released
# in the first mode, whose constraints are then read again.
proc repair_design_rules {{slew_margin ""}} {
    if {$slew_margin eq ""} {
        set slew_margin $::slew_margin
    }
    set mode [lindex $::timing_modes 0]
    set_mode $mode
    unset_case_analysis [get_pins -of_objects [get_cells $::test_state_registers] -filter "direction == output"]
    repair_design -case_ports -slew_margin $slew_margin -cap_margin $::cap_margin
    read_sdc -mode $mode $::sdc_dir/$mode.sdc
}

# STAGE REPORTS
# Worst slack and the sum of the negative ones in one scene, in ps
proc scene_slack {scene delay} {
    with_output_to_variable text [list report_checks -scenes $scene -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1 -format end -digits 1]
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    set total 0.0
    set count 0
    if {$worst ne "" && $worst < 0} {
        with_output_to_variable text [list report_checks -scenes $scene -path_delay $delay -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1]
        foreach line [split $text \n] {
            if {[regexp {(-?[0-9.]+) \(VIOLATED\)\s*$} $line -> slack]} {
                set total [expr {$total + $slack}]
                incr count
            }
        }
    }
    return [list $worst $total $count]
}

proc cell_figures {} {
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[lsearch -exact $::filler_cells [$master getName]] >= 0} {
            continue
        }
        set area [expr {$area + [master_area $master]}]
        if {[$master isBlock] || [$master getName] eq $::tap_cell} {
            continue
        }
        incr cells
        if {[string match $::slvt_pattern [$master getName]]} {
            incr slvt
        }
    }
    set core [[$block getCoreArea] area]
    set core [expr {$core / double([$block getDbUnitsPerMicron]) ** 2}]
    return [list $cells $slvt $area [expr {100.0 * $area / $core}]]
}

# Writes reports/STAGE.rpt with slack per scene and the cell figures, and any lines given
proc report_stage {stage {lines {}}} {
    set report_dir $::build_dir/reports
    file mkdir $report_dir
    set out [open $report_dir/$stage.rpt w]
    puts $out [format "%-12s %10s %10s %6s %10s %10s %6s" scene "setup wns" "setup tns" fails "hold wns" "hold tns" fails]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        lassign [scene_slack $scene max] setup_worst setup_total setup_count
        lassign [scene_slack $scene min] hold_worst hold_total hold_count
        puts $out [format "%-12s %10s %10.1f %6d %10s %10.1f %6d" $scene $setup_worst $setup_total $setup_count \
            $hold_worst $hold_total $hold_count]
    }
    lassign [cell_figures] cells slvt area utilization
    puts $out [format "cells %d (taps, fill and macros aside), SLVT %d (%.1f %%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
    puts $out [format "area %.0f um2 with macros and taps, fill aside, utilization %.1f %%" $area $utilization]
    foreach line $lines {
        puts $out $line
    }
    close $out
    puts "report $stage:"
    puts [exec cat $report_dir/$stage.rpt]
}
