source flow/common.tcl

# The session reads the netlist stage's DEF, and only the wiring of the routed nets is taken from the DEF
# that it writes.
read_lefs
read_def $build_dir/meco_netlist.def
set block [ord::get_db_block]

set changed [dict create]
set in [open $build_dir/meco_nets.txt]
while {[gets $in name] >= 0} {
    if {$name ne ""} {
        dict set changed $name 1
    }
}
close $in

# PIN ACCESS
# A pin that was open in the base, such as a spare's output, was never given a way in, and a held wire
# over it can shut the router out. Nets whose M1 or M2 wiring comes within a track of such a pin are
# routed again too, unless they have wires above the top layer.
set tech [[ord::get_db] getTech]
set top_layer $::env(MECO_TOP_LAYER)
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set reach [dbu 0.05]
set bucket [dbu 2.0]
set pin_boxes [dict create]
set in [open $build_dir/meco_open_pins.txt]
while {[gets $in line] >= 0} {
    if {$line eq ""} {
        continue
    }
    lassign $line inst_name pin
    set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
    set rect [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    for {set gx [expr {[lindex $rect 0] / $bucket}]} {$gx <= [lindex $rect 2] / $bucket} {incr gx} {
        for {set gy [expr {[lindex $rect 1] / $bucket}]} {$gy <= [lindex $rect 3] / $bucket} {incr gy} {
            dict lappend pin_boxes $gx,$gy $rect
        }
    }
}
close $in

proc near_pin {x0 y0 x1 y1} {
    for {set gx [expr {$x0 / $::bucket}]} {$gx <= $x1 / $::bucket} {incr gx} {
        for {set gy [expr {$y0 / $::bucket}]} {$gy <= $y1 / $::bucket} {incr gy} {
            if {![dict exists $::pin_boxes $gx,$gy]} {
                continue
            }
            foreach rect [dict get $::pin_boxes $gx,$gy] {
                lassign $rect px0 py0 px1 py1
                if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
                    return 1
                }
            }
        }
    }
    return 0
}

# HELD NETS
# Wire type FIXED and dont_touch do not stop the router from moving a routed net, so every other net
# becomes special, with its wires and vias copied as special shapes. The router then treats them as
# fixed metal of their own nets.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
set released {}
set shut_in {}
set start [clock milliseconds]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes {}
        set low 0
        set high 0
        $itr begin $wire
        while {[$itr next $shape]} {
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set bottom [[$via getBottomLayer] getRoutingLevel]
                set level [[$via getTopLayer] getRoutingLevel]
                set via_box [$via getBBox]
                lappend shapes [list via $via [expr {[$shape xMin] - [$via_box xMin]}] \
                    [expr {[$shape yMin] - [$via_box yMin]}]]
            } else {
                set bottom [[$shape getTechLayer] getRoutingLevel]
                set level $bottom
                lappend shapes [list rect [$shape getTechLayer] {*}$box]
            }
            if {$level > $top_level} {
                set high 1
            }
            if {$bottom <= 2 && !$low && [near_pin {*}$box]} {
                set low 1
            }
        }
        if {$low && !$high} {
            odb::dbWire_destroy $wire
            lappend released [$net getName]
            continue
        }
        if {$low} {
            lappend shut_in [$net getName]
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach item $shapes {
            if {[lindex $item 0] eq "via"} {
                odb::dbSBox_create $swire [lindex $item 1] [lindex $item 2] [lindex $item 3] NONE
            } else {
                odb::dbSBox_create $swire {*}[lrange $item 1 end] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "meco route: $held nets held with $held_shapes shapes in [expr {([clock milliseconds] - $start) / 1000.0}] s"
puts "meco route: [llength $released] nets near pins that were open routed again, [llength $shut_in] held for their upper wires"
foreach name $released {
    dict set changed $name 1
}

# CHANGED NETS
# Their old wires go, and they are routed again on the lower layers alone.
set routed 0
dict for {name _} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "meco route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr routed
}
puts "meco route: $routed nets to route on $signal_layer_bottom to $top_layer"

set_routing_layers -signal $signal_layer_bottom-$top_layer
global_route -congestion_iterations $congestion_iterations -verbose

set report_dir $build_dir/reports
file mkdir $report_dir
set start [clock milliseconds]
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $top_layer -verbose 1
set route_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# CHECKS
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set in [open $report_dir/route_drc.rpt]
    while {[gets $in line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $in
}
set antennas [check_antennas -report_file $report_dir/antenna_routed.rpt]

set out [open $report_dir/route.rpt w]
puts $out "router violations: $violations"
puts $out "antenna violations: $antennas"
puts $out "nets held: $held ($held_shapes shapes)"
puts $out "nets routed again near pins that were open: [llength $released]"
puts $out "nets held near pins that were open, for their wires above $top_layer: [llength $shut_in] $shut_in"
puts $out "nets routed: $routed, on $signal_layer_bottom to $top_layer, detailed route $route_seconds s"
close $out
puts "meco route: $violations router violations, $antennas antenna violations"

set out [open $build_dir/meco_routed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $out $name
}
close $out

# The held nets are written as special nets here. Only the routed nets are taken from this DEF.
write_def $build_dir/meco_route_scratch.def
