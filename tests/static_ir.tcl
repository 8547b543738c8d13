source flow/common.tcl

set_thread_count $::env(IR_THREADS)
set case $::env(IR_CASE)
set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY_V)
set limit_pct $::env(IR_LIMIT_PCT)
set work_dir $::env(IR_DIR)
file mkdir $work_dir

read_lefs
foreach lib [string map {_SS_ _TT_} $slow_libs] {
    read_liberty $lib
}
read_db $::env(IR_DB)
set block [ord::get_db_block]

# RESISTANCE
# The technology LEF has no resistance, so every layer takes the platform's values in kilohm per
# micron of minimum-width wire, and the solver scales each wire by the minimum width over its own.
# Those stop at M7. The mesh layers take mesh_resistance in the same unit, which is 0.336 and
# 0.356 ohm per square at their 40 nm minimum width.
source $platform_dir/setRC.tcl
dict for {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
report_layer_rc

# POWER
# Every instance takes its figure from the table, and each SRAM the fixed figure of its macro in
# place of its model's, all times the scale.
set fixed_mw $::env(IR_SRAM_MW)
set in [open $::env(IR_POWER)]
set columns [split [gets $in] \t]
set name_column [lsearch -exact $columns instance]
set cell_column [lsearch -exact $columns cell]
set power_column [lsearch -exact $columns total_w]
if {$name_column < 0 || $cell_column < 0 || $power_column < 0} {
    error "static IR: $::env(IR_POWER) has no instance, cell and total_w columns"
}
set total_w 0.0
set sram_w 0.0
set rows 0
set seen [dict create]
while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
        error "static IR: unread line [expr {$rows + 2}] of $::env(IR_POWER)"
    }
    set name [lindex $fields $name_column]
    set cell [lindex $fields $cell_column]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
        error "static IR: $name ($cell) of the power table is not in the database"
    }
    if {[dict exists $seen $name]} {
        error "static IR: $name appears twice in the power table"
    }
    dict set seen $name 1
    if {[dict exists $fixed_mw $cell]} {
        set watts [expr {$scale * 1e-3 * [dict get $fixed_mw $cell]}]
        set sram_w [expr {$sram_w + $watts}]
    } else {
        set watts [expr {$scale * [lindex $fields $power_column]}]
    }
    set_pdnsim_inst_power -inst $name -power $watts
    set total_w [expr {$total_w + $watts}]
    incr rows
}
close $in
set instances [llength [$block getInsts]]
if {$rows != $instances} {
    error "static IR: the power table has $rows instances, the database $instances"
}
puts [format "static IR: %d instances, %.2f mW at %.2f times, SRAMs %.2f mW of it" $rows [expr {1e3 * $total_w}] \
    $scale [expr {1e3 * $sram_w}]]

# FEED POINTS
# The solver takes the bump feed points as its only sources. Each point must lie on a wire of its
# net on the net's top layer, where the solver attaches sources, and covers that wire's width.
set feed_points [dict create]
set net_name ""
set in [open $::env(IR_SOURCES)]
set number 0
while {[gets $in line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || $line eq {[power.sources]}} {
        continue
    }
    if {[regexp {^(\w+) = \[$} $line -> net_name]} {
        if {[$block findNet $net_name] eq "NULL"} {
            error "static IR: $::env(IR_SOURCES) feeds $net_name, which the database lacks"
        }
        dict set feed_points $net_name {}
    } elseif {$net_name ne "" && [regexp {^\["(\w+)", (-?[0-9.]+), (-?[0-9.]+)\],?$} $line -> layer x y]} {
        dict lappend feed_points $net_name [list $layer $x $y]
    } elseif {$net_name ne "" && $line eq "\]"} {
        set net_name ""
    } else {
        error "static IR: unread line $number of $::env(IR_SOURCES): $line"
    }
}
close $in
set point_count 0
dict for {net_name points} $feed_points {
    incr point_count [llength $points]
}

# DROP
set failed 0
set results {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $feed_points $name] || [llength [dict get $feed_points $name]] == 0} {
        error "static IR: no feed points for $name in $::env(IR_SOURCES)"
    }
    set volts [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]

    set wires {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend wires $box
            }
        }
    }
    set top_level 0
    foreach box $wires {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
    set vsrc $work_dir/$case.$name.vsrc
    set out [open $vsrc w]
    foreach point [dict get $feed_points $name] {
        lassign $point layer x y
        set size 0.0
        foreach box $wires {
            set box_layer [$box getTechLayer]
            if {[$box_layer getName] eq $layer && [$box_layer getRoutingLevel] == $top_level
                && [dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax]
                && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
                set size [microns [expr {min([$box getDX], [$box getDY])}]]
                break
            }
        }
        if {$size == 0.0} {
            error "static IR: feed point $layer ($x, $y) lies on no top-layer wire of $name"
        }
        puts $out "$x, $y, $size, $volts"
    }
    close $out

    set_pdnsim_net_voltage -net $name -voltage $volts
    set voltages $work_dir/$case.$name.voltage.csv
    with_output_to_variable report {analyze_power_grid -net $name -vsrc $vsrc -voltage_file $voltages}
    puts $report
    if {![regexp {Total power\s*:\s*(\S+) W} $report -> solver_w]
        || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> solver_drop]} {
        error "static IR: no total power or worst drop in the report of $name"
    }
    if {abs($solver_w - $total_w) > 0.01 * $total_w} {
        error "static IR: the solver took [expr {1e3 * $solver_w}] mW on $name, not [expr {1e3 * $total_w}] mW"
    }

    # The figure is the larger of the solver's worst node, which it prints to three digits, and the
    # worst cell pin, which also gives the place.
    set in [open $voltages]
    set header [split [gets $in] ,]
    set instance_column [lsearch -exact $header Instance]
    set x_column [lsearch -exact $header "X location"]
    set y_column [lsearch -exact $header "Y location"]
    set voltage_column [lsearch -exact $header Voltage]
    if {-1 in [list $instance_column $x_column $y_column $voltage_column]} {
        error "static IR: unread header of $voltages"
    }
    set worst_pin -1.0
    set pins 0
    while {[gets $in line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != [llength $header]} {
            error "static IR: unread line [expr {$pins + 2}] of $voltages"
        }
        set pin_drop [expr {abs($volts - [lindex $fields $voltage_column])}]
        if {$pin_drop > $worst_pin} {
            set worst_pin $pin_drop
            set place [list [lindex $fields $instance_column] [lindex $fields $x_column] [lindex $fields $y_column]]
        }
        incr pins
    }
    close $in
    if {$pins == 0} {
        error "static IR: no pin voltages for $name"
    }
    set drop [expr {max($solver_drop, $worst_pin)}]
    set drop_pct [expr {100.0 * $drop / $supply}]
    set verdict [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    lassign $place instance x y
    lappend results [format "%-4s %8.2f %9.1f %8.2f  %-8s %s (%s, %s)" $name [expr {1e3 * $total_w}] \
        [expr {1e3 * $drop}] $drop_pct $verdict $instance $x $y]
}

puts "IR RESULTS"
puts [format "%-4s %8s %9s %8s  %-8s %s" rail "mW" "drop mV" "drop %" result "worst pin (um)"]
foreach line $results {
    puts $line
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "%s static IR %s at %.2f times, limit %.1f %% of %.2f V, %d feed points" $verdict $case $scale \
    $limit_pct $supply $point_count]
if {$failed} {
    exit 1
}
