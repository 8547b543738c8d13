source flow/common.tcl

load_stage timing_repair
set block [ord::get_db_block]
set db [ord::get_db]

# FREE ROWS
# Free space is what the rows span, less the macros with their halos, the blockages, the fixed cells
# (taps) and the spare blocks placed so far.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set site_origin [[$block getCoreArea] xMin]
set row_spans [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orients [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $row_spans]]

set blocked {}
set taken [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc cut_spans {spans low high} {
    set kept {}
    foreach span $spans {
        lassign $span left right
        if {$high <= $left || $low >= $right} {
            lappend kept $span
            continue
        }
        if {$left < $low} {
            lappend kept [list $left $low]
        }
        if {$right > $high} {
            lappend kept [list $high $right]
        }
    }
    return $kept
}

proc band_spans {first rows} {
    set bottom [lindex $::row_ys $first]
    set top [expr {$bottom + $rows * $::row_height}]
    set spans {}
    for {set index $first} {$index < $first + $rows} {incr index} {
        set y [lindex $::row_ys $index]
        if {$y != $bottom + ($index - $first) * $::row_height} {
            return {}
        }
        if {$index == $first} {
            set spans [dict get $::row_spans $y]
            continue
        }
        set common {}
        foreach span $spans {
            foreach other [dict get $::row_spans $y] {
                set left [expr {max([lindex $span 0], [lindex $other 0])}]
                set right [expr {min([lindex $span 1], [lindex $other 1])}]
                if {$left < $right} {
                    lappend common [list $left $right]
                }
            }
        }
        set spans $common
    }
    foreach box $::blocked {
        lassign $box x1 y1 x2 y2
        if {$y1 < $top && $y2 > $bottom} {
            set spans [cut_spans $spans $x1 $x2]
        }
    }
    for {set y $bottom} {$y < $top} {incr y $::row_height} {
        if {[dict exists $::taken $y]} {
            foreach span [dict get $::taken $y] {
                set spans [cut_spans $spans {*}$span]
            }
        }
    }
    return $spans
}

# Lower left corner, on the site grid, of the free block of the given size nearest to a point
proc free_spot {x y width rows} {
    set height [expr {$rows * $::row_height}]
    set order {}
    for {set index 0} {$index + $rows <= [llength $::row_ys]} {incr index} {
        lappend order [list $index [expr {abs([lindex $::row_ys $index] + $height / 2 - $y)}]]
    }
    set best ""
    foreach entry [lsort -real -index 1 $order] {
        lassign $entry index rise
        if {$best ne "" && $rise >= [lindex $best 2]} {
            break
        }
        foreach span [band_spans $index $rows] {
            lassign [lmap edge $span {expr {double($edge - $::site_origin) / $::site_width}}] low high
            set left [expr {$::site_origin + $::site_width * int(ceil($low))}]
            set right [expr {$::site_origin + $::site_width * int(floor($high))}]
            if {$right - $left < $width} {
                continue
            }
            set start [expr {round(double($x - $width / 2 - $::site_origin) / $::site_width)}]
            set start [expr {min(max($::site_origin + $::site_width * $start, $left), $right - $width)}]
            set distance [expr {hypot($start + $width / 2.0 - $x, $rise)}]
            if {$best eq "" || $distance < [lindex $best 2]} {
                set best [list $start [lindex $::row_ys $index] $distance]
            }
        }
    }
    if {$best eq ""} {
        error "spare cells: no free block of [microns $width] um by $rows rows near ([microns $x], [microns $y])"
    }
    return [lrange $best 0 1]
}

proc take_block {left bottom width rows} {
    for {set row 0} {$row < $rows} {incr row} {
        dict lappend ::taken [expr {$bottom + $row * $::row_height}] \
            [list [expr {$left - $::site_width}] [expr {$left + $width + $::site_width}]]
    }
}

proc place_fixed {inst x y} {
    $inst setOrient [dict get $::row_orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# CLUSTER LAYOUT
# Widest cells first, each into the row that is shortest so far, with a site between neighbours.
set cluster_cells {}
foreach {master count tie} $spare_cells {
    for {set number 0} {$number < $count} {incr number} {
        lappend cluster_cells [list $master $tie $number]
    }
}
lappend cluster_cells [list $spare_tie_high - 0] [list $spare_tie_low - 0]
set row_widths [lrepeat $spare_cluster_rows 0]
set cluster_layout {}
foreach cell [lsort -decreasing -integer -index 3 [lmap cell $cluster_cells {
        list {*}$cell [[$db findMaster [lindex $cell 0]] getWidth]}]] {
    set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
    set offset [lindex $row_widths $row]
    lappend cluster_layout [list {*}[lrange $cell 0 2] $offset $row]
    lset row_widths $row [expr {$offset + [lindex $cell 3] + $site_width}]
}
set cluster_width [expr {[tcl::mathfunc::max {*}$row_widths] - $site_width}]
set cluster_height [expr {$spare_cluster_rows * $row_height}]

# SCAN ENABLE TAPS
# A spare flop takes SE from the scan enable net of the nearest chain flop, so that it sits on a
# leaf of the scan enable tree like its neighbours.
set enable_taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop} {
        set box [$inst getBBox]
        lappend enable_taps [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [[$inst findITerm SE] getNet]]
    }
}

proc nearest_enable {x y} {
    set best ""
    foreach tap $::enable_taps {
        set distance [expr {hypot([lindex $tap 0] - $x, [lindex $tap 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [lindex $tap 2]]
        }
    }
    return [lindex $best 1]
}

# CLUSTERS
set clusters {}
set spare_insts {}
set spare_nets {}
proc add_cluster {x y kind} {
    set number [llength $::clusters]
    set prefix [format "%s_c%02d" $::spare_prefix $number]
    lassign [free_spot $x $y $::cluster_width $::spare_cluster_rows] left bottom
    take_block $left $bottom $::cluster_width $::spare_cluster_rows

    set ties [dict create]
    dict set ties high [odb::dbNet_create $::block ${prefix}_tie_hi]
    dict set ties low [odb::dbNet_create $::block ${prefix}_tie_lo]
    set centre_x [expr {$left + $::cluster_width / 2}]
    set centre_y [expr {$bottom + $::cluster_height / 2}]
    set enable [nearest_enable $centre_x $centre_y]
    foreach cell $::cluster_layout {
        lassign $cell master_name tie number offset row
        set master [$::db findMaster $master_name]
        regsub {_ASAP7_75t_[A-Z]+$} $master_name "" base
        set inst [odb::dbInst_create $::block $master ${prefix}_[string tolower $base]_$number]
        place_fixed $inst [expr {$left + $offset}] [expr {$bottom + $row * $::row_height}]
        lappend ::spare_insts [$inst getName]
        if {$master_name eq $::spare_tie_high} {
            [$inst findITerm H] connect [dict get $ties high]
            continue
        }
        if {$master_name eq $::spare_tie_low} {
            [$inst findITerm L] connect [dict get $ties low]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                $iterm connect [dict get $ties low]
            } elseif {[$master isSequential] && $pin eq "SE"} {
                $iterm connect $enable
            } else {
                $iterm connect [dict get $ties $tie]
            }
        }
    }
    lappend ::spare_nets ${prefix}_tie_hi ${prefix}_tie_lo
    lappend ::clusters [list $prefix $centre_x $centre_y $kind [$enable getName]]
}

# Registers as {name x y}, spares aside
proc registers {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![regexp $::spare_register_pattern [[$inst getMaster] getName]]
                || [string match ${::spare_prefix}_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend found [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $found
}

# Register farthest from its nearest cluster, as {name x y distance}
proc farthest_register {} {
    set worst {"" 0 0 -1}
    foreach register [registers] {
        lassign $register name x y
        set nearest ""
        foreach cluster $::clusters {
            set distance [expr {hypot([lindex $cluster 1] - $x, [lindex $cluster 2] - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > [lindex $worst 3]} {
            set worst [list $name $x $y $nearest]
        }
    }
    return $worst
}

# REGISTER BLOCK
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {[regexp "^${spare_dense_block}\[./\]" [$inst getName]]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
}
if {!$count} {
    error "spare cells: no cells of $spare_dense_block"
}
set dense_x [expr {round($sum_x / $count)}]
set dense_y [expr {round($sum_y / $count)}]
for {set number 0} {$number < $spare_dense_clusters} {incr number} {
    add_cluster $dense_x $dense_y dense
}

# GRID
# Clusters are dropped and added to a reach shorter by a margin, since the routing stages still move
# a few registers.
set placement_reach [expr {$spare_reach - $spare_reach_margin}]

# Tiles whose diagonal is twice the reach, so that the middle of the registers in a tile lies within
# reach of each of them. A tile without registers has no cluster.
set core [$block getCoreArea]
set columns [expr {int(ceil([microns [$core dx]] / ($spare_reach * sqrt(2))))}]
set tile_rows [expr {int(ceil([microns [$core dy]] / ($spare_reach * sqrt(2))))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]
set register_list [registers]
set tiles [dict create]
foreach register $register_list {
    lassign $register name x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
    set row [expr {min($tile_rows - 1, int(($y - [$core yMin]) / $tile_height))}]
    set tile [expr {$row * $columns + $column}]
    if {![dict exists $tiles $tile]} {
        dict set tiles $tile [list $x $y $x $y]
    }
    lassign [dict get $tiles $tile] x1 y1 x2 y2
    dict set tiles $tile [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
}
set centres [lmap cluster $clusters {lrange $cluster 1 2}]
foreach tile [lsort -integer [dict keys $tiles]] {
    lassign [dict get $tiles $tile] x1 y1 x2 y2
    lassign [free_spot [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $cluster_width $spare_cluster_rows] \
        left bottom
    lappend centres [list [expr {$left + $cluster_width / 2}] [expr {$bottom + $cluster_height / 2}]]
}

# A tile's cluster is dropped where each register that it serves is within reach of another one,
# fewest served first. The clusters beside the register block stay.
set active [lrepeat [llength $centres] 1]
set served [dict create]
foreach register $register_list {
    lassign $register name x y
    set best ""
    set index 0
    foreach centre $centres {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $index $distance]
        }
        incr index
    }
    dict lappend served [lindex $best 0] [list $x $y]
}
set order {}
for {set index [llength $clusters]} {$index < [llength $centres]} {incr index} {
    set count [expr {[dict exists $served $index] ? [llength [dict get $served $index]] : 0}]
    lappend order [list $index $count]
}
foreach entry [lsort -integer -index 1 $order] {
    set index [lindex $entry 0]
    lset active $index 0
    set moves {}
    if {[dict exists $served $index]} {
        foreach point [dict get $served $index] {
            lassign $point x y
            set best ""
            set other 0
            foreach centre $centres flag $active {
                if {$flag} {
                    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
                    if {$best eq "" || $distance < [lindex $best 1]} {
                        set best [list $other $distance]
                    }
                }
                incr other
            }
            if {[lindex $best 1] > [dbu $placement_reach]} {
                lset active $index 1
                break
            }
            lappend moves [lindex $best 0] $point
        }
    }
    if {![lindex $active $index]} {
        foreach {other point} $moves {
            dict lappend served $other $point
        }
    }
}
set tile_clusters 0
for {set index [llength $clusters]} {$index < [llength $centres]} {incr index} {
    if {[lindex $active $index]} {
        add_cluster {*}[lindex $centres $index] grid
        incr tile_clusters
    }
}

# REVISION TIES
set revision_ties {}
if {$spare_revision_pattern ne ""} {
    foreach inst [$block getInsts] {
        if {[string match $spare_revision_pattern [$inst getName]]
                && [[$inst getMaster] getName] eq $spare_revision_master} {
            lappend revision_ties [$inst getName]
        }
    }
    if {[llength $revision_ties] != $spare_revision_count} {
        error "spare cells: [llength $revision_ties] $spare_revision_master cells match $spare_revision_pattern,\
            expected $spare_revision_count"
    }
}
set high_master [$db findMaster $spare_tie_high]
set revision_pairs {}
foreach name [lsort -dictionary $revision_ties] {
    set tie [$block findInst $name]
    set box [$tie getBBox]
    set width [expr {[$box dx] + [$high_master getWidth]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [free_spot $x $y $width 1] left bottom
    take_block $left $bottom $width 1
    set high [odb::dbInst_create $block $high_master ${spare_prefix}_rev[llength $revision_pairs]_tiehix1]
    place_fixed $tie $left $bottom
    place_fixed $high [expr {$left + [$box dx]}] $bottom
    set output_net [[$tie findITerm L] getNet]
    lappend spare_insts $name [$high getName]
    if {$output_net ne "NULL"} {
        lappend spare_nets [$output_net getName]
    }
    lappend revision_pairs [format "%-40s %-28s (%.3f, %.3f)" $name [$high getName] [microns $left] [microns $bottom]]
}

# LEGALIZE
# Registers that the legalizer moved out of reach get a cluster of their own, and the cells are
# legalized again.
global_connect
while {1} {
    while {[lindex [set far [farthest_register]] 3] > [dbu $placement_reach]} {
        if {[llength $clusters] >= [llength $centres]} {
            error "spare cells: [lindex $far 0] still out of reach with [llength $clusters] clusters"
        }
        add_cluster [lindex $far 1] [lindex $far 2] reach
    }
    global_connect
    detailed_placement
    if {[lindex [set far [farthest_register]] 3] <= [dbu $placement_reach]} {
        break
    }
}
check_placement
foreach name $spare_insts {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $spare_nets {
    [$block findNet $name] setDoNotTouch 1
}

# REPORT
set report_dir $build_dir/reports
file mkdir $report_dir
set report [open $report_dir/spare_clusters.rpt w]
puts $report [format "grid %d x %d tiles of %.2f x %.2f um, reach %.1f um" $columns $tile_rows \
    [microns $tile_width] [microns $tile_height] $spare_reach]
puts $report [format "%-10s %-6s %10s %10s  %s" cluster kind x y "scan enable net"]
foreach cluster $clusters {
    lassign $cluster prefix x y kind enable
    puts $report [format "%-10s %-6s %10.3f %10.3f  %s" $prefix $kind [microns $x] [microns $y] $enable]
}
puts $report "revision pairs [llength $revision_pairs]"
foreach line $revision_pairs {
    puts $report "  $line"
}
close $report

set ::clock_tree_built 1
load_timing func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set cells [lindex [cell_figures] 0]
set spare_count [expr {[llength $clusters] * [llength $cluster_layout]}]
report_stage spare_cells [list \
    [format "spare clusters %d (%d beside %s, %d on %d tiles, %d for reach), %d cells, %.2f %% of cells" \
        [llength $clusters] $spare_dense_clusters $spare_dense_block $tile_clusters [dict size $tiles] \
        [expr {[llength $clusters] - $tile_clusters - $spare_dense_clusters}] $spare_count \
        [expr {100.0 * $spare_count / $cells}]] \
    [format "largest register to cluster distance %.2f um (%s), reach %.1f um" \
        [microns [lindex $far 3]] [lindex $far 0] $spare_reach] \
    [format "revision tie pairs %d" [llength $revision_pairs]]]
save_stage spare_cells
