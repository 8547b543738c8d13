source flow/common.tcl

read_libraries
read_verilog $netlist
link_design $top
set block [ord::get_db_block]
set db [ord::get_db]

# AREA AFTER SCAN REPLACEMENT
set scan_area [master_area [$db findMaster $scan_flop]]
set scan_set {}
foreach flop [scan_flops] {
    dict set scan_set [[lindex $flop 0] getName] 1
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[dict exists $scan_set [$inst getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
puts [format "floorplan: %d scan flops, cells %.1f um2, macros %.1f um2, core %.1f um2" \
    [dict size $scan_set] $cell_area $macro_area $core_area]

# OUTLINE
# Rows are taken in pairs so that a 3:2 core is a whole number of sites wide.
foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} {
        break
    }
}
set row_height [microns [$site_master getHeight]]
set site_width [microns [$site_master getWidth]]
if {![info exists outline_reference_def]} {
    set core_height [expr {2 * $row_height * round(sqrt($core_area / $aspect_ratio) / (2 * $row_height))}]
    set core_width [expr {$aspect_ratio * $core_height}]
    set margin_y [expr {$core_margin_rows * $row_height}]
    set margin_x [expr {$core_margin_sites * $site_width}]
} else {
    # A new layout of a released block keeps that block's die and core, so that it can take its place.
    # The rows of the reference floorplan give the core.
    set file [open $outline_reference_def]
    set text [read $file]
    close $file
    regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> reference_units
    set core_box {}
    foreach {-> x y count step} [regexp -all -inline -line {^ROW \S+ \S+ ([0-9]+) ([0-9]+) \S+ DO ([0-9]+) BY 1 STEP ([0-9]+) 0 ;} $text] {
        set box [list $x $y [expr {$x + $count * $step}] [expr {$y + round($row_height * $reference_units)}]]
        if {$core_box eq ""} {
            set core_box $box
        }
        set core_box [list [expr {min([lindex $core_box 0], $x)}] [expr {min([lindex $core_box 1], $y)}] \
            [expr {max([lindex $core_box 2], [lindex $box 2])}] [expr {max([lindex $core_box 3], [lindex $box 3])}]]
    }
    if {$core_box eq "" || ![regexp {DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $text -> die_x die_y]} {
        error "floorplan: no rows or die area in $outline_reference_def"
    }
    lassign [lmap value $core_box {expr {double($value) / $reference_units}}] margin_x margin_y core_right core_top
    set core_width [expr {$core_right - $margin_x}]
    set core_height [expr {$core_top - $margin_y}]
    if {abs($margin_x + $core_right - double($die_x) / $reference_units) > 1e-6
            || abs($margin_y + $core_top - double($die_y) / $reference_units) > 1e-6} {
        error "floorplan: the core of $outline_reference_def is not centred in its die"
    }
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACRO SEARCH
set tables [dict create u_ch0 {} u_ch1 {}]
set buffers {}
set reorder {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch $master {
        fakeram_256x128 {
            foreach channel $table_channel_patterns {
                if {[regexp "(^|\[./\])${channel}\[./\]" $name]} {
                    dict lappend tables $channel $name
                }
            }
        }
        fakeram7_256x256 {
            if {[regexp $buffer_pattern $name -> index]} {
                lappend buffers [list $index $name]
            }
        }
        fakeram_256x64 {
            lappend reorder $name
        }
    }
}
foreach channel $table_channel_patterns {
    if {[llength [dict get $tables $channel]] != 4} {
        error "floorplan: expected four tables in $channel, found [dict get $tables $channel]"
    }
}
if {[llength $buffers] != 4 || [llength $reorder] != 1} {
    error "floorplan: expected four codeword buffers and one reorder RAM, found $buffers $reorder"
}

# MACRO PLACEMENT
# Macros go on the site grid across and on the M4 track grid upright, where their pins are, and
# are rounded towards the core's inside.
set m4_pitch [microns [[[$db getTech] findLayer M4] getPitch]]
proc place_on_grid {name x y orientation} {
    set x [expr {$::core_x + $::site_width * round(($x - $::core_x) / $::site_width)}]
    set limit [expr {$::core_right - [microns [[[[ord::get_db_block] findInst $name] getMaster] getWidth]]}]
    while {$x > $limit + 1e-6} {
        set x [expr {$x - $::site_width}]
    }
    set y [expr {$::m4_pitch * round($y / $::m4_pitch)}]
    set limit [expr {$::core_top - [microns [[[[ord::get_db_block] findInst $name] getMaster] getHeight]]}]
    while {$y > $limit + 1e-6} {
        set y [expr {$y - $::m4_pitch}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

set core_x [expr {$margin_x}]
set core_y [expr {$margin_y}]
set core_top [expr {$margin_y + $core_height}]
set core_right [expr {$margin_x + $core_width}]

set table_master [$db findMaster fakeram_256x128]
set table_width [microns [$table_master getWidth]]
set table_height [microns [$table_master getHeight]]
set pair_step [expr {2 * $table_width + $table_channel + $table_pair_gap}]
foreach channel $table_channel_patterns tier {north south} {
    if {$tier eq "north"} {
        set y [expr {$core_top - $table_edge_gap - $table_height}]
    } else {
        set y [expr {$core_y + $table_edge_gap}]
    }
    set position 0
    foreach name [lsort -dictionary [dict get $tables $channel]] {
        set pair [expr {$position / 2}]
        set x [expr {$core_x + $west_strip + $macro_halo + $pair * $pair_step}]
        if {$position % 2 == 0} {
            place_on_grid $name $x $y MY
        } else {
            set x [expr {$x + $table_width + $table_channel}]
            place_on_grid $name $x $y R0
        }
        incr position
    }
}
set table_block_right [expr {$core_x + $west_strip + $macro_halo + 2 * $pair_step - $table_pair_gap}]

set buffer_master [$db findMaster fakeram7_256x256]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
set buffer_row_width [expr {4 * ($buffer_width + $buffer_channel) + $buffer_centre_gap}]
set buffer_row_left [expr {$core_right - $buffer_row_width}]
# The first buffer's pin channel may borrow from the table block's east halo, never below a
# channel of two halos and 4 um of cells.
set first_channel [expr {$buffer_row_left + $buffer_channel - $table_block_right}]
if {$first_channel < 2 * $macro_halo + 4.0} {
    error "floorplan: core too narrow, the first buffer's pin channel is $first_channel um"
}
foreach entry [lsort -index 0 -integer $buffers] {
    lassign $entry index name
    set x [expr {$buffer_row_left + $buffer_channel + $index * ($buffer_width + $buffer_channel)}]
    if {$index >= 2} {
        set x [expr {$x + $buffer_centre_gap}]
    }
    place_on_grid $name $x [expr {$core_top - $buffer_height}] R0
}

set reorder_master [$db findMaster fakeram_256x64]
set reorder_width [microns [$reorder_master getWidth]]
place_on_grid [lindex $reorder 0] [expr {$core_right - $reorder_width}] [expr {$core_y + $reorder_offset}] R0

# KEPT CELLS
# Cells that the settings name, and the nets they drive, are held through every repair that follows.
if {[info exists kept_cell_regexp]} {
    set kept 0
    foreach inst [$block getInsts] {
        if {[regexp $kept_cell_regexp [$inst getName]]} {
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
            incr kept
        }
    }
    if {$kept != $kept_cell_count} {
        error "floorplan: $kept cells match $kept_cell_regexp, $kept_cell_count expected"
    }
}

# HALOS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set halo [dbu $macro_halo]
        odb::dbBox_create $inst $halo $halo $halo $halo
        lappend macros $inst
    }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL MOUTHS
# The placer packs the narrow channels between macros, and their open ends then overflow in
# global routing. A soft blockage keeps the first pass out of the last few microns.
set depth [dbu $mouth_depth]
foreach left $macros {
    set left_box [$left getBBox]
    foreach right $macros {
        set right_box [$right getBBox]
        set gap [expr {[$right_box xMin] - [$left_box xMax]}]
        if {$gap <= 0 || $gap > [dbu $narrow_channel]} {
            continue
        }
        set bottom [expr {max([$left_box yMin], [$right_box yMin])}]
        set top [expr {min([$left_box yMax], [$right_box yMax])}]
        if {$top <= $bottom} {
            continue
        }
        set x1 [expr {[$left_box xMax] + [dbu $macro_halo]}]
        set x2 [expr {[$right_box xMin] - [dbu $macro_halo]}]
        if {$x2 - $x1 < [dbu 1.0]} {
            continue
        }
        if {$top < [dbu $core_top] - [dbu 1.0]} {
            [odb::dbBlockage_create $block $x1 [expr {$top - $depth}] $x2 [expr {$top + [dbu $macro_halo]}]] setSoft
        }
        if {$bottom > [dbu $core_y] + [dbu 1.0]} {
            [odb::dbBlockage_create $block $x1 [expr {$bottom - [dbu $macro_halo]}] $x2 [expr {$bottom + $depth}]] setSoft
        }
    }
}

# PINS
set assigned {}
foreach {side patterns} $pin_sides {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                dict set assigned $name $side
                break
            }
        }
    }
    set_io_pin_constraint -pin_names $names -region $side:*
}
foreach bterm [$block getBTerms] {
    if {![dict exists $assigned [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
        error "floorplan: port [$bterm getName] has no side"
    }
}

# Macros that touch the east edge close it to pins on the layers they block.
set exclusions {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] >= [dbu $core_right] - [dbu 1.0]} {
        set low [expr {[microns [$box yMin]] - $macro_halo}]
        set high [expr {min([microns [$box yMax]] + $macro_halo, $die_height)}]
        lappend exclusions -exclude right:$low-$high
    }
}
if {![info exists pin_reference_def]} {
    place_pins -hor_layers $hor_pin_layers -ver_layers $ver_pin_layers \
        -corner_avoidance $pin_corner_avoidance {*}$exclusions
} else {
    # A derivative takes its pins from a reference floorplan: same edge, layer, depth and order, each at
    # the same fraction of its edge, on the nearest track.
    set file [open $pin_reference_def]
    set text [read $file]
    close $file
    regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> reference_units
    regexp {DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $text -> reference_width reference_height
    set reference_width [expr {double($reference_width) / $reference_units}]
    set reference_height [expr {double($reference_height) / $reference_units}]
    set pins [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
    set edge_pins {}
    foreach entry [lrange [split [string map [list "\n    - " "\x01"] $pins] "\x01"] 1 end] {
        if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \).*\+ PLACED \( ([0-9]+) ([0-9]+) \)} \
                $entry -> name layer x1 y1 x2 y2 x y]} {
            continue
        }
        if {[$block findBTerm $name] eq "NULL"} {
            error "floorplan: reference pin $name is not a port"
        }
        set x [expr {double($x) / $reference_units}]
        set y [expr {double($y) / $reference_units}]
        set size [list [expr {double($x2 - $x1) / $reference_units}] [expr {double($y2 - $y1) / $reference_units}]]
        set edges [list [list $x left] [list [expr {$reference_width - $x}] right] [list $y bottom] \
            [list [expr {$reference_height - $y}] top]]
        set edge [lindex [lsort -real -index 0 $edges] 0 1]
        switch $edge {
            left {set location [list $x [expr {$y * $die_height / $reference_height}]]}
            right {set location [list [expr {$die_width - ($reference_width - $x)}] [expr {$y * $die_height / $reference_height}]]}
            bottom {set location [list [expr {$x * $die_width / $reference_width}] $y]}
            top {set location [list [expr {$x * $die_width / $reference_width}] [expr {$die_height - ($reference_height - $y)}]]}
        }
        set along [expr {$edge in {left right} ? $y : $x}]
        dict lappend edge_pins $edge [list $along $name $layer $location $size]
    }

    # place_pin keeps the location as given, and the router cannot reach a pin off its layer's tracks.
    # Each pin takes the nearest track of its layer that keeps it after every pin that lies before it
    # in the reference, since pins of two layers a few nanometres apart could otherwise swap.
    set placed 0
    set taken {}
    dict for {edge entries} $edge_pins {
        set axis [expr {$edge in {left right} ? 1 : 0}]
        set bound -1
        set group_along ""
        set group_bound -1
        foreach entry [lsort -real -index 0 $entries] {
            lassign $entry along name layer location size
            if {$along ne $group_along} {
                set group_bound $bound
                set group_along $along
            }
            set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
            set tracks [expr {$axis ? [$grid getGridY] : [$grid getGridX]}]
            set wanted [dbu [lindex $location $axis]]
            set nearest ""
            foreach track $tracks {
                if {$track > $group_bound && ($nearest eq "" || abs($track - $wanted) < abs($nearest - $wanted))} {
                    set nearest $track
                }
            }
            if {$nearest eq ""} {
                error "floorplan: no $layer track left on the $edge edge for $name"
            }
            if {[dict exists $taken $layer $edge $nearest]} {
                error "floorplan: pins $name and [dict get $taken $layer $edge $nearest] on one $layer track"
            }
            dict set taken $layer $edge $nearest $name
            set bound [expr {max($bound, $nearest)}]
            lset location $axis [microns $nearest]
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
            incr placed
        }
    }
    if {$placed != [llength [$block getBTerms]]} {
        error "floorplan: $placed pins in $pin_reference_def for [llength [$block getBTerms]] ports"
    }
    puts "floorplan: $placed pins placed from $pin_reference_def"
}

save_stage floorplan
