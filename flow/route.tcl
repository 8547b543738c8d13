source flow/common.tcl

load_stage global_route
load_timing func
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
estimate_parasitics -global_routing

# SCAN ENABLE TREE
# scan_en is a constant in every mode, so the timer passes no slew down its tree and repair never
# sees a weak driver there, while sign-off judges the tree's slews. A level can repair the tree's
# design rules here with the constant taken off, on the global routes.
if {$repair_scan_enable_tree} {
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design -slew_margin $routed_slew_margin -cap_margin $cap_margin
    detailed_placement
    global_route -end_incremental
    check_placement
    set_case_analysis 0 [get_ports scan_en]
    estimate_parasitics -global_routing
}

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
puts "route: $violations router violations, $antennas antenna violations"
