source flow/common.tcl

set ::clock_tree_built 1
load_scenes eco_place $timing_modes
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

proc read_names {file} {
    set names {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        lappend names [lindex $line 0]
    }
    close $in
    return $names
}
set new_cells [read_names $build_dir/eco_cells.txt]
set touched_nets [read_names $build_dir/eco_nets.txt]

# WIRES OF THE CHANGED NETS
# A net whose pins changed loses its wires and is routed again from new guides. Every other net
# keeps its wires and guides.
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -congestion_iterations $congestion_iterations -verbose
estimate_parasitics -global_routing
report_stage eco_before_repair

# REPAIR
# The base's cells keep their masters and places. Repair sizes and buffers the new cells and the
# nets that they meet.
set new_names [dict create]
foreach name $new_cells {
    dict set new_names $name 1
}
set base_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend base_cells [$inst getName]
    }
}
set_dont_touch [get_cells $base_cells]

# Only the changed nets may be buffered. The estimates of the global route read some of the base's
# nets slower than its extraction did, and the base met timing on those.
set open_nets [dict create]
foreach name $touched_nets {
    dict set open_nets $name 1
}
foreach name $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set open_nets [[$iterm getNet] getName] 1
        }
    }
}
set base_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} {
        lappend base_nets [$net getName]
    }
}
set_dont_touch [get_nets $base_nets]

# The base's cells are locked for the whole repair, since placing a buffer can otherwise push its
# neighbours aside.
set statuses [dict create]
foreach name $base_cells {
    set inst [$block findInst $name]
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

global_route -start_incremental
repair_design_rules
repair_timing -setup -setup_margin $setup_margin
scan_hold_only
repair_timing -hold -hold_margin $hold_margin
repair_design_rules $routed_slew_margin

# Cells that repair added are placed among the held ones, as the new cells were.
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
check_placement
unset_dont_touch [get_cells $base_cells]
unset_dont_touch [get_nets $base_nets]

# RECORD
# Every cell that the base lacks after repair, those that repair added, and the nets to route: the
# nets of the netlist stage that still stand and every net of those cells. Repair can rebuild or
# remove new cells, so the netlist stage's own lists are not used past this stage.
set base_names [dict create]
foreach name $base_cells {
    dict set base_names $name 1
}
set eco_cells {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_names $name] && ![[$inst getMaster] isBlock]} {
        lappend eco_cells $inst
        if {![dict exists $new_names $name]} {
            incr added
        }
    }
}
set out [open $build_dir/eco_final_cells.txt w]
foreach inst $eco_cells {
    puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out

set nets [dict create]
foreach name $touched_nets {
    if {[$block findNet $name] ne "NULL"} {
        dict set nets $name 1
    }
}
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] 1
        }
    }
}
set out [open $build_dir/eco_route_nets.txt w]
foreach name [lsort [dict keys $nets]] {
    puts $out $name
}
close $out
puts "eco repair: [llength $eco_cells] cells new to the base, $added of them added by repair, [dict size $nets] nets to route"

read_sdc -mode shift $sdc_dir/shift.sdc
estimate_parasitics -global_routing
report_stage eco_repair
save_stage eco_repair
