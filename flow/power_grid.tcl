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
# are the deck's spacing rules, wider than the generator's default arrays.
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $power_layers end]
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
foreach layer $power_layers {
    add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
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
# The bump array is centred on the die, VDD on sites where column plus row is even. Each bump
# feeds the M9 straps of its own net that pass under its pad, at the pad's centre line and edges.
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set columns [expr {int(floor($die_width / $bump_pitch)) + 1}]
set rows [expr {int(floor($die_height / $bump_pitch)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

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

set sources [dict create VDD {} VSS {}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set bump_x [expr {$x0 + $column * $bump_pitch}]
        set bump_y [expr {$y0 + $row * $bump_pitch}]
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
set out [open $build_dir/power_sources.toml w]
puts $out "\[power.sources\]"
foreach net {VDD VSS} {
    puts $out "$net = \[\n    [join [dict get $sources $net] ",\n    "],\n\]"
}
close $out
puts "power grid: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"

save_stage power_grid
