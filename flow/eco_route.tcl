source flow/common.tcl

load_stage eco_repair
load_timing func
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# CHANGED NETS
# Only the nets whose pins changed are routed again. Wires that repair left on them go first.
set in [open $build_dir/eco_route_nets.txt]
set rerouted 0
while {[gets $in name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
close $in
puts "eco route: $rerouted nets to route"

# DETAILED ROUTE
set report_dir $build_dir/reports
file mkdir $report_dir
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# CHECKS
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set in [open $report_dir/route_drc.rpt]
    while {[gets $in line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $in
}
set antennas [check_antennas -report_file $report_dir/antenna_routed.rpt]
save_stage route

set out [open $report_dir/route.rpt w]
puts $out "router violations: $violations"
puts $out "antenna violations: $antennas"
close $out
puts "eco route: $violations router violations, $antennas antenna violations"
