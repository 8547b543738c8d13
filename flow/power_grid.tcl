source flow/common.tcl

load_stage floorplan
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# One grid from the rails to M9. Narrow M7 straps take the rails up, because a stack from M2
# straight to M9 is blocked wherever an M8 strap lies over the rail. The V6 and V8 cut pitches
# are the deck's spacing rules, wider than the generator's default arrays. A level may size one mesh
# layer apart from the other in mesh_layer_sizes (width and pitch per net, in um).
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $power_layers end]
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
foreach layer $power_layers {
    set width $mesh_width
    set pitch $mesh_pitch
    if {[info exists mesh_layer_sizes] && [dict exists $mesh_layer_sizes $layer]} {
        lassign [dict get $mesh_layer_sizes $layer] width pitch
    }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch \
        -offset $mesh_offset -extend_to_core_ring
}
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] $strap_layer] -max_columns 2 -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers [list $strap_layer [lindex $power_layers 0]]
add_pdn_connect -grid core -layers $power_layers -cut_pitch $v8_cut_pitch

# MACRO GRID
# The macros' M4 supply pins join the M7 straps that cross them, two columns of cuts a pin.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers [list M4 $strap_layer] -max_columns 2 -cut_pitch $v6_cut_pitch

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

check_power_grid -net VDD
check_power_grid -net VSS

# BUMP FEED POINTS
# Where the chip's 50 um bump array sits over the block is not known, so the feed points are written
# for four alignments: the array centred on the die, and shifted from there by half a pitch in x, in y
# and in both. Each takes the sites whose centres lie on the die, with VDD where column plus row is
# even, counted from the lowest site. Each bump feeds the M9 straps of its own net that pass under its
# pad, at the pad's centre line and edges. power_sources.toml, which the sign-off takes, holds the
# points of bump_alignment.
if {![info exists bump_alignment]} {
    set bump_alignment centred
}
set alignments {centred {0.0 0.0} shift_x {0.5 0.0} shift_y {0.0 0.5} shift_xy {0.5 0.5}}
if {![dict exists $alignments $bump_alignment]} {
    error "power grid: bump_alignment $bump_alignment is none of [dict keys $alignments]"
}

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            dict lappend straps $name [list [microns [$box xCenter]] [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
}

# First site and site count along one edge of the die
proc bump_sites {length shift} {
    set columns [expr {int(floor($length / $::bump_pitch)) + 1}]
    set first [expr {fmod(($length - ($columns - 1) * $::bump_pitch) / 2 + $shift * $::bump_pitch, $::bump_pitch)}]
    return [list $first [expr {int(floor(($length - $first) / $::bump_pitch)) + 1}]]
}

dict for {alignment shift} $alignments {
    lassign [bump_sites $die_width [lindex $shift 0]] x0 columns
    lassign [bump_sites $die_height [lindex $shift 1]] y0 rows
    set sources [dict create VDD {} VSS {}]
    set bumps [dict create VDD 0 VSS 0]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
            set bump_x [expr {$x0 + $column * $bump_pitch}]
            set bump_y [expr {$y0 + $row * $bump_pitch}]
            dict incr bumps $net
            foreach strap [dict get $straps $net] {
                lassign $strap x low high
                if {abs($x - $bump_x) > $bump_pad / 2} {
                    continue
                }
                foreach dy [list [expr {-$bump_pad / 2}] 0.0 [expr {$bump_pad / 2}]] {
                    set y [expr {$bump_y + $dy}]
                    set point [format {["M9", %.3f, %.3f]} $x $y]
                    if {$y >= $low && $y <= $high && $point ni [dict get $sources $net]} {
                        dict lappend sources $net $point
                    }
                }
            }
        }
    }
    set files [list $build_dir/power_sources_$alignment.toml]
    if {$alignment eq $bump_alignment} {
        lappend files $build_dir/power_sources.toml
    }
    foreach file $files {
        set out [open $file w]
        puts $out "\[power.sources\]"
        foreach net {VDD VSS} {
            puts $out "$net = \[\n    [join [dict get $sources $net] ",\n    "],\n\]"
        }
        close $out
    }
    puts [format "power grid: %s, %d x %d sites from (%.2f, %.2f) um, %d VDD and %d VSS bumps, %d and %d feed points" \
        $alignment $columns $rows $x0 $y0 [dict get $bumps VDD] [dict get $bumps VSS] \
        [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]
}
puts "power grid: the sign-off's feed points are those of $bump_alignment"

save_stage power_grid
