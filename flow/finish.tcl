source flow/common.tcl

load_stage route

# FILL
filler_placement $filler_cells
global_connect
check_placement

# DATABASE AND NETLISTS
# The plain netlist leaves out the cells that have no logic, the other keeps every cell and supply.
save_stage final
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
