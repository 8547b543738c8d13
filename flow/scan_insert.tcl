source flow/common.tcl

load_stage power_grid
set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $scan_flop]
set inverter_master [$db findMaster $scan_inverter]
set enable_net [[$block findBTerm $scan_enable] getNet]

# REPLACEMENT
# SDFH has QN alone. A flop with Q gets an inverter behind the new QN, so that its loads see
# the same polarity.
set replaced 0
set with_q {}
foreach flop [scan_flops] {
    lassign $flop inst output clock
    if {[[$inst getMaster] getName] eq $scan_flop} {
        continue
    }
    set name [$inst getName]
    set data_net [[$inst findITerm D] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    set output_net [[$inst findITerm $output] getNet]
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $scan_master $name]
    [$inst findITerm D] connect $data_net
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $enable_net
    if {$output eq "QN"} {
        if {$output_net ne "NULL"} {
            [$inst findITerm QN] connect $output_net
        }
    } else {
        set inverted [odb::dbNet_create $block ${name}_qn]
        [$inst findITerm QN] connect $inverted
        set inverter [odb::dbInst_create $block $inverter_master ${name}_q]
        [$inverter findITerm A] connect $inverted
        if {$output_net ne "NULL"} {
            [$inverter findITerm Y] connect $output_net
        }
        lappend with_q $name
    }
    incr replaced
}
global_connect

# LEFT OFF THE CHAINS
set report [open $build_dir/scan_insert.rpt w]
puts $report "replaced $replaced flops by $scan_flop"
puts $report "flops with Q (inverter added): [llength $with_q]"
foreach name $with_q {
    puts $report "  $name"
}
set kept [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $scan_flop} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$master getName] eq $lockup_cell} {
        continue
    }
    if {[string match ICG* [$master getName]]} {
        if {[[$inst findITerm SE] getNet] ne $enable_net} {
            dict lappend kept "clock gate with SE off scan_en" [$inst getName]
        }
        continue
    }
    set clock [clock_root $clock_pin]
    if {[instance_excluded [$inst getName]]} {
        dict lappend kept "excluded ([$master getName], $clock)" [$inst getName]
    } else {
        dict lappend kept "not replaced ([$master getName], $clock)" [$inst getName]
    }
}
dict for {reason names} $kept {
    puts $report "$reason: [llength $names]"
    foreach name $names {
        puts $report "  $name"
    }
}
close $report
puts "scan insert: $replaced flops replaced, [llength $with_q] with Q"
dict for {reason names} $kept {
    puts "scan insert: $reason: [llength $names]"
}

save_stage scan_insert
