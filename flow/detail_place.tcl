source flow/common.tcl

load_stage scan_stitch
load_timing func
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

estimate_parasitics -placement
repair_design
detailed_placement
# Each at-speed mode is repaired in turn, because paths that case analysis switches off in the
# functional mode (the collars' BIST data fanning out to every write bit) are left unbuffered
# by it. A later read_sdc replaces the clocks and the case analysis of the earlier one.
foreach mode $repair_modes {
    if {$mode ne "func"} {
        read_sdc $sdc_dir/$mode.sdc
    }
    estimate_parasitics -placement
    repair_timing -setup
}
detailed_placement
check_placement

save_stage detail_place
