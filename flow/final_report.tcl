source flow/common.tcl

set ::clock_tree_built 1
load_scenes final $timing_modes

# PARASITICS
# One set of extraction rules serves both corners.
set report_dir $build_dir/reports
file mkdir $report_dir
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
foreach mode $timing_modes {
    read_sdc -mode $mode $sdc_dir/$mode.sdc
}

set lines {}
set in [open $report_dir/route.rpt]
while {[gets $in line] >= 0} {
    lappend lines $line
}
close $in
report_stage final $lines
report_clock_skew -scenes [lindex $timing_modes 0]_ss -digits 1 > $report_dir/final_clock_skew.rpt
