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
