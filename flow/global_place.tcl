source flow/common.tcl

load_stage scan_insert
load_timing func
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

set options {}
if {$place_routability_driven} {
    lappend options -routability_driven
}
global_placement -timing_driven {*}$options -density $place_density

save_stage global_place
