source flow/common.tcl

# The routed database is read back from the spliced DEF, so that finish works on what the DEF holds.
read_libraries
read_def $build_dir/meco_splice.def
check_placement
save_stage route
