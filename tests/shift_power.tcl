source flow/common.tcl

set_thread_count $::env(IR_THREADS)
set table_file $::env(IR_POWER)
set work_dir [file dirname $table_file]
file mkdir $work_dir

# TYPICAL CORNER
# The drop is judged against the nominal 0.7 V, which is the typical corner's supply, and the
# SRAM views are typical only. The slow corner runs at 0.63 V and would give less switching power.
read_lefs
foreach lib [string map {_SS_ _TT_} $slow_libs] {
    read_liberty $lib
}
read_db $::env(IR_DB)
read_sdc $sdc_dir/shift.sdc

# PARASITICS
# The extraction of the final stage, redone here, so that the check needs no other report.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work_dir/shift.spef
read_spef $work_dir/shift.spef

# ACTIVITY
# The dump holds the nets of the flat netlist, which the reader matches to ports alone unless the
# tool options give each net's signal to every pin on it. The count below fails if they do not.
# The clocks keep the activity of the shift constraints.
read_vcd {*}[tool_options read_vcd] -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)

with_output_to_variable annotation {report_activity_annotation}
set counts [dict create]
foreach line [split [string trim $annotation] \n] {
    if {![regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
        error "shift power: unread line of the annotation report: $line"
    }
    dict set counts $source $count
}
set pins [tcl::mathop::+ {*}[dict values $counts]]
set from_dump [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]
set annotated_share [expr {$pins > 0 ? double($from_dump) / $pins : 0.0}]
puts [format "shift power: activity of %d of %d pins from the dump (%.1f %%)" $from_dump $pins \
    [expr {100.0 * $annotated_share}]]
set least_share 0.95
if {$annotated_share < $least_share} {
    error [format "shift power: the dump covers %.1f %% of the pins, less than %.0f %%" \
        [expr {100.0 * $annotated_share}] [expr {100.0 * $least_share}]]
}

# Random scan data toggles a scan input on half the shift cycles. The clock is at two transitions
# a cycle, so the ratio tests the time base and the window of the dump.
set clock_density [lindex [get_property [get_ports clk] activity] 0]
set scan_transitions {}
foreach port [get_ports scan_in*] {
    lappend scan_transitions [expr {2.0 * [lindex [get_property $port activity] 0] / $clock_density}]
}
set scan_mean [expr {[tcl::mathop::+ {*}$scan_transitions] / [llength $scan_transitions]}]
puts [format "shift power: %d scan inputs toggle on %.3f of the shift cycles" [llength $scan_transitions] $scan_mean]
if {$scan_mean < 0.4 || $scan_mean > 0.6} {
    error "shift power: scan inputs toggle on [format %.3f $scan_mean] of the cycles, not about half"
}

# POWER
report_power -digits 3
report_power -highest_power_instances 10 -digits 3

set fixed_mw $::env(IR_SRAM_MW)
set scene [sta::cmd_scene]
set cells_w 0.0
set sram_model_w 0.0
set sram_fixed_w 0.0
set srams 0
set out [open $table_file.part w]
puts $out [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $out [join [list [get_full_name $inst] $cell $internal $switching $leakage $total] \t]
    if {[dict exists $fixed_mw $cell]} {
        set sram_model_w [expr {$sram_model_w + $total}]
        set sram_fixed_w [expr {$sram_fixed_w + 1e-3 * [dict get $fixed_mw $cell]}]
        incr srams
    } else {
        set cells_w [expr {$cells_w + $total}]
    }
}
close $out
file rename -force $table_file.part $table_file

puts [format "shift power: cells %.2f mW, %d SRAMs %.2f mW by their models and %.2f mW fixed, total %.2f mW" \
    [expr {1e3 * $cells_w}] $srams [expr {1e3 * $sram_model_w}] [expr {1e3 * $sram_fixed_w}] \
    [expr {1e3 * ($cells_w + $sram_fixed_w)}]]
