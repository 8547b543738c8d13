source flow/common.tcl

set mode $::env(MODE)
load_stage detail_place
load_timing $mode
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/timing_$mode.rpt
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 -format end \
    > $report_dir/endpoints_$mode.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]

# FAILING ENDPOINTS BY UNIT
set units [dict create]
set in [open $report_dir/endpoints_$mode.rpt]
while {[gets $in line] >= 0} {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+) \(VIOLATED\)} $line -> endpoint slack]} {
        continue
    }
    regsub {[./].*$} $endpoint "" unit
    if {[dict exists $units $unit]} {
        lassign [dict get $units $unit] count worst
        dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set units $unit [list 1 $slack]
    }
}
close $in

set out [open $report_dir/summary_$mode.rpt w]
puts $out [format "mode %s wns %.1f ps tns %.1f ps" $mode [expr {$wns * 1e12}] [expr {$tns * 1e12}]]
dict for {unit figures} $units {
    puts $out [format "  %-24s %5d failing endpoints, worst %.1f ps" $unit {*}$figures]
}
close $out
puts [format "timing: mode %s wns %.1f ps tns %.1f ps" $mode [expr {$wns * 1e12}] [expr {$tns * 1e12}]]
