source flow/common.tcl

set ::clock_tree_built 1
load_scenes $global_route_start $timing_modes
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# ROUTE
# Overflow is let through here only to be counted. The stage fails on it below, after the
# congestion report is written, and detailed routing never starts from it.
set report_dir $build_dir/reports
file mkdir $report_dir
set congestion_file $report_dir/congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -congestion_iterations $congestion_iterations \
    -congestion_report_file $congestion_file -verbose

proc overflow_count {file} {
    if {![file exists $file]} {
        return 0
    }
    set count 0
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $in
    return $count
}

set overflow [overflow_count $congestion_file]
if {$overflow > 0} {
    save_stage global_route_congested
    report_stage global_route [list "overflow: $overflow congested gcells, see congestion.rpt"]
    error "global route: $overflow congested gcells"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_rules
repair_timing -setup -setup_margin $setup_margin
scan_hold_only
repair_timing -hold -hold_margin $hold_margin

# HOLD BUFFERS
# A level may name register pins whose hold the repair leaves short once the routes are extracted. Each
# gets a buffer of its own in front of it, which detailed placement then legalizes.
if {[info exists hold_buffer_pins]} {
    foreach pattern $hold_buffer_pins {
        insert_buffer -buffer_cell $hold_buffer_cell -load_pins [get_pins $pattern] -buffer_name hold_buffer \
            -net_name hold_net
    }
}

# Setup and hold repair add drivers of their own, so slew and load are checked once more, with
# the wider margin that the routed extraction calls for.
repair_design_rules $routed_slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
check_placement

set overflow [overflow_count $congestion_file]
if {$overflow > 0} {
    save_stage global_route_congested
    report_stage global_route [list "overflow after repair: $overflow congested gcells, see congestion.rpt"]
    error "global route: $overflow congested gcells after repair"
}

# ANTENNAS
# The rules come from the technology LEF. Diodes go in only where a net breaks them.
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
if {$antennas > 0} {
    global_route -start_incremental
    repair_antennas -ratio_margin $antenna_margin
    detailed_placement
    global_route -end_incremental
    set antennas [check_antennas -report_file $report_dir/antenna.rpt]
}

# REPORT
read_sdc -mode shift $sdc_dir/shift.sdc
estimate_parasitics -global_routing
report_stage global_route [list "overflow: 0" "antenna violations: $antennas"]
save_stage global_route
