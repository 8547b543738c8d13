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
set ::clock_tree_built 1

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

        # HANDED-OVER CONSTRAINTS
        # The copies are read from inside the hand-off folder, where a path into the project would not
        # resolve. As in the flow, they are read again once each mode has its scene. The parasitics go
        # only to the scenes that exist when they are read.
        set project_dir [pwd]
        cd $handoff_dir
        foreach mode $timing_modes {
            read_sdc -mode $mode sdc/$mode.sdc
        }
        foreach mode $timing_modes {
            define_scene ${mode}_ss -mode $mode -liberty $slow_libs
        }
        read_spef $top.spef
        foreach mode $timing_modes {
            read_sdc -mode $mode sdc/$mode.sdc
        }
        cd $project_dir
        foreach mode $timing_modes {
            set_mode $mode
            set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
            if {$clocks ne [lsort $clock_ports]} {
                error "sdc/$mode.sdc gives the clocks {$clocks}, not {$clock_ports}"
            }
            lassign [scene_slack ${mode}_ss max] setup
            lassign [scene_slack ${mode}_ss min] hold
            puts "handoff sdc/$mode.sdc: clocks $clocks, at SS setup slack $setup ps, hold slack $hold ps"
        }
    }

    ss -
    ff {
        # TIMING MODEL
        # One corner a session, with that corner's libraries alone, because with both loaded the fast
        # model gets the slow clock-to-output.
        set libs [dict get $corner_libs $step]
        read_lefs
        foreach lib $libs {
            read_liberty $lib
        }
        read_db $build_dir/final.odb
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
            error "the $step session holds [llength $loaded] libraries for the corner's [llength $libs], foreign: $foreign"
        }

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
        error "HANDOFF_STEP is abstract, ss, ff or check, not $step"
    }
}
