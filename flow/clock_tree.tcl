source flow/common.tcl

load_stage detail_place
load_timing func
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked far from the
# registers. Their pins leave the clock net here and are hung on the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend srams [list $inst [clock_root $pin]]
        $pin disconnect
    }
}

# TREES
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rise arrival at a pin, midway between early and late
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

proc box_distance {box x y} {
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    return [microns [expr {$dx + $dy}]]
}

# Port behind a driver pin, if only buffers stand between them, so that no clock gate is passed
proc ungated_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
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
        if {[llength $inputs] != 1} {
            return ""
        }
        set iterm [lindex $inputs 0]
    }
}

# Tree nets of one clock with their driver pin and the box round their pins
proc tree_nets {clock} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set box [odb::Rect]
        $box mergeInit
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
            $box merge [$iterm getBBox]
        }
        if {$driver eq "" || ![[[$driver getInst] getMaster] isCore]} {
            continue
        }
        if {[ungated_root $driver] ne $clock} {
            continue
        }
        lappend nets [list $net [[$driver getInst] getName]/[[$driver getMTerm] getName] $box]
    }
    return $nets
}

# SRAM CLOCK TAPS
# Each SRAM gets its own buffer, fed from the nearby tree net whose arrival puts the SRAM clock
# sram_clock_lead ahead of the mean register arrival. The early clock meets most of the SRAM
# input hold, and the read path only launches earlier.
set ::clock_tree_built 1
set mean [mean_clock_arrival clk]
set target [expr {$mean - $sram_clock_lead}]
set buffer_master [$db findMaster $sram_clock_buffer]
set taps [tree_nets clk]
set report_dir $build_dir/reports
file mkdir $report_dir
set report [open $report_dir/sram_clock.rpt w]
puts $report [format "mean register arrival of clk %.1f ps, SRAM target %.1f ps" $mean $target]
foreach entry $srams {
    lassign $entry sram clock
    set pin [$sram findITerm clk]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set candidates {}
    foreach tap $taps {
        lassign $tap net driver box
        set distance [box_distance $box $x $y]
        if {$distance <= $sram_tap_reach} {
            set arrival [clock_arrival $driver $clock]
            if {$arrival ne ""} {
                lappend candidates [list $net $arrival $distance $box]
            }
        }
    }
    if {![llength $candidates]} {
        error "clock tree: no tree net of $clock within $sram_tap_reach um of [$sram getName]/clk"
    }

    set buffer [odb::dbInst_create $block $buffer_master [$sram getName]_clock_buffer]
    set leaf [odb::dbNet_create $block [$sram getName]_clock]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    $pin connect $leaf
    set input [$buffer findITerm A]

    # Each round corrects the tap by the delay of the buffer and its wires that the last one measured.
    set delay 0.0
    set kept ""
    foreach round {1 2 3 4} {
        set best ""
        foreach candidate $candidates {
            lassign $candidate net arrival distance box
            set miss [expr {abs($arrival + $delay - $target) + $sram_tap_wire_cost * $distance}]
            if {$best eq "" || $miss < [lindex $best 2]} {
                set best [list $net $arrival $miss $box]
            }
        }
        lassign $best net arrival miss box

        # The buffer stands at the tap, so that the tree net keeps its length and its other sinks
        # their arrival. The buffer drives the wire to the SRAM.
        set buffer_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
        set buffer_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
        $buffer setLocation $buffer_x $buffer_y
        $buffer setPlacementStatus PLACED
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        estimate_parasitics -placement
        set reached [clock_arrival [$sram getName]/clk $clock]
        set delay [expr {$reached - $arrival}]
        if {$kept eq "" || abs($reached - $target) < abs([lindex $kept 1] - $target)} {
            set kept [list $net $reached $buffer_x $buffer_y]
        }
    }

    # Best round
    lassign $kept net reached buffer_x buffer_y
    $input disconnect
    $input connect $net
    $buffer setLocation $buffer_x $buffer_y
    set_dont_touch [$buffer getName]
    puts $report [format "%-32s tap %-24s arrival %.1f ps, %.1f ps ahead of the mean" \
        [$sram getName] [$net getName] $reached [expr {$mean - $reached}]]
}
close $report

detailed_placement
check_placement
read_sdc $sdc_dir/func.sdc
estimate_parasitics -placement

# REGISTERS AT PORTS
# Registers on port paths must sit close to the mean arrival of their clock. Clocks, resets and
# the scan enable carry no port budget.
set untimed_inputs {clk pclk tck rst_n presetn trst_n scan_en}
set report [open $report_dir/port_registers.rpt w]
foreach clock {clk pclk tck} {
    set mean [mean_clock_arrival $clock]
    set registers [dict create]
    set ports {}
    foreach port [all_inputs] {
        if {[lsearch -exact $untimed_inputs [get_name $port]] < 0} {
            lappend ports $port
        }
    }
    foreach pin [concat [get_fanout -from $ports -endpoints_only -flat] \
                     [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {![$pin is_top_level_port]} {
            dict set registers [get_full_name [$pin instance]] 1
        }
    }
    set count 0
    set outside 0
    set far {}
    set worst 0.0
    foreach name [dict keys $registers] {
        # clock gates are no registers
        if {[get_pins -quiet $name/CLK] eq "" || [get_pins -quiet $name/GCLK] ne ""} {
            continue
        }
        set arrival [clock_arrival $name/CLK $clock]
        if {$arrival eq ""} {
            continue
        }
        incr count
        set gap [expr {$arrival - $mean}]
        if {abs($gap) > $port_register_window} {
            incr outside
            lappend far [format "  %-60s %+.1f ps" $name $gap]
        }
        if {abs($gap) > abs($worst)} {
            set worst $gap
        }
    }
    puts $report [format "%-5s mean %.1f ps, %d port registers, %d beyond %d ps, worst %+.1f ps" \
        $clock $mean $count $outside $port_register_window $worst]
    if {[llength $far]} {
        puts $report [join $far \n]
    }
}
close $report

report_clock_skew -digits 1 > $report_dir/clock_skew.rpt
report_stage clock_tree
save_stage clock_tree
