source flow/common.tcl

load_stage global_place
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN CELLS
# A first synchronizer stage is a scan flop whose D is driven by a flop of another clock.
set cells [dict create]
foreach flop [scan_flops] {
    lassign $flop inst output clock
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set first_stage 0
    set data_net [[$inst findITerm D] getNet]
    if {$data_net ne "NULL"} {
        foreach iterm [$data_net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
                set source [clock_root [[$iterm getInst] findITerm CLK]]
                if {$source ne "" && $source ne $clock} {
                    set first_stage 1
                }
            }
        }
    }
    dict lappend cells $clock [list [$inst getName] $x $y $first_stage]
}
set clk_cells [dict get $cells [lindex $scan_clocks 0]]
set pclk_cells [dict get $cells [lindex $scan_clocks 1]]

# CHAIN LENGTHS
set total [expr {[llength $clk_cells] + [llength $pclk_cells]}]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend lengths [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
}

# The pclk cells close the last chains, so each chain crosses from clk to pclk at most once.
set remaining [llength $pclk_cells]
set pclk_counts [lrepeat $scan_chain_count 0]
for {set chain [expr {$scan_chain_count - 1}]} {$chain >= 0 && $remaining > 0} {incr chain -1} {
    set count [expr {min($remaining, [lindex $lengths $chain])}]
    lset pclk_counts $chain $count
    incr remaining -$count
}

# ORDER
# Chains take vertical strips from west to east and snake through bands of rows inside them.
proc snake {cells} {
    set banded {}
    foreach cell $cells {
        lassign $cell name x y
        set band [expr {int(floor($y / $::scan_row_band))}]
        set key [expr {$band % 2 == 0 ? $x : -$x}]
        lappend banded [list $band $key $cell]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# A chain must not end on a first synchronizer stage, so the last plain cell moves to the end.
proc safe_end {cells} {
    if {![lindex $cells end 3]} {
        return $cells
    }
    for {set index [expr {[llength $cells] - 2}]} {$index >= 0} {incr index -1} {
        if {![lindex $cells $index 3]} {
            set cell [lindex $cells $index]
            return [concat [lreplace $cells $index $index] [list $cell]]
        }
    }
    error "scan stitch: every cell of a chain segment is a first synchronizer stage"
}

set clk_cells [lsort -real -index 1 $clk_cells]
set pclk_cells [lsort -real -index 1 $pclk_cells]
set clk_start 0
set pclk_start 0
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set pclk_count [lindex $pclk_counts $chain]
    set clk_count [expr {[lindex $lengths $chain] - $pclk_count}]
    set clk_part [snake [lrange $clk_cells $clk_start [expr {$clk_start + $clk_count - 1}]]]
    set pclk_part [snake [lrange $pclk_cells $pclk_start [expr {$pclk_start + $pclk_count - 1}]]]
    incr clk_start $clk_count
    incr pclk_start $pclk_count
    if {$pclk_count > 0} {
        set pclk_part [safe_end $pclk_part]
    } else {
        set clk_part [safe_end $clk_part]
    }
    lappend chains [list $clk_part $pclk_part]
}

# STITCHING
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $pin connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the netlist: their tie cells go before the chains take them.
proc free_output {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    if {[llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $net
        }
    }
}

set lockup_master [$db findMaster $lockup_cell]
set out [open $build_dir/scan_chains.txt w]
puts $out "# chain position instance clock"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lassign [lindex $chains $chain] clk_part pclk_part
    set previous [port_net ${scan_in_port}\[$chain\]]
    set position 0
    set last_clk ""
    foreach part [list $clk_part $pclk_part] clock $scan_clocks {
        if {$clock eq [lindex $scan_clocks 1] && $last_clk ne "" && [llength $pclk_part] > 0} {
            # A lockup latch holds the last clk cell's data for half a cycle of its own clock, so
            # the skew between the two trees cannot eat the first pclk cell's hold time.
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$last_clk findITerm CLK] getNet]
            set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$latch findITerm Q] connect $previous
            $latch setLocation {*}[$last_clk getLocation]
            $latch setPlacementStatus PLACED
            puts $out "$chain - [$latch getName] lockup"
        }
        foreach cell $part {
            set inst [$block findInst [lindex $cell 0]]
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
            puts $out "$chain $position [$inst getName] $clock"
            incr position
            if {$clock eq [lindex $scan_clocks 0]} {
                set last_clk $inst
            }
        }
    }
    free_output ${scan_out_port}\[$chain\]
    [$block findBTerm ${scan_out_port}\[$chain\]] connect $previous
}
close $out
global_connect

set summary {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lassign [lindex $chains $chain] clk_part pclk_part
    lappend summary "$chain:[llength $clk_part]+[llength $pclk_part]"
}
puts "scan stitch: chains (clk+pclk) $summary"

save_stage scan_stitch
