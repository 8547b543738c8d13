source flow/common.tcl

load_stage scan_insert
load_timing func
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

global_placement -timing_driven -density $place_density

save_stage global_place
