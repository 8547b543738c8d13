source flow/common.tcl

load_stage eco_netlist
set block [ord::get_db_block]

set new_cells [dict create]
set in [open $build_dir/eco_cells.txt]
while {[gets $in line] >= 0} {
    dict set new_cells [lindex $line 0] 1
}
close $in

# LEGALIZE THE NEW CELLS
# Every cell of the base is locked, so that the placer moves only the new ones into free sites.
set statuses [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement

puts "eco place: [dict size $new_cells] new cells legalized"
save_stage eco_place
