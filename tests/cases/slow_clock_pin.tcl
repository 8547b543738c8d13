source flow/common.tcl

set source $::env(CASE_SOURCE)
set target $::env(CASE_TARGET)
set chain_length 8
set chain_buffer BUFx2_ASAP7_75t_R

set_thread_count 4
read_libraries
read_db $source
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# First clk scan flop by name, so that every run breaks the same one
set names {}
foreach flop [scan_flops] {
    lassign $flop inst output clock
    if {$clock eq "clk"} {
        lappend names [$inst getName]
    }
}
set victim [lindex [lsort $names] 0]
set inst [[ord::get_db_block] findInst $victim]
lassign [$inst getLocation] x y

# The chain takes the place of fillers, and only the nets that it touches are routed again.
remove_fillers
global_route -start_incremental
for {set index 1} {$index <= $chain_length} {incr index} {
    insert_buffer -buffer_cell $chain_buffer -load_pins [get_pins $victim/CLK] \
        -location [list [microns $x] [microns $y]] -buffer_name case_clock_delay_$index -net_name case_clock_delay_$index
}
detailed_placement
global_route -end_incremental
filler_placement $filler_cells
detailed_route
write_db $target
puts "$victim/CLK behind $chain_length $chain_buffer, net [[[$inst findITerm CLK] getNet] getName]"
