source flow/common.tcl

# The base is read from its DEF, which a write from this session gives back line for line.
read_lefs
read_def $::env(MECO_BASE_DEF)
set block [ord::get_db_block]

# PATCH
# The patch only moves pins of placed cells between nets. No cell is added, removed, moved or resized.
set touched [dict create]
set moves 0

proc pin_of {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "meco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "meco: $inst_name has no pin $pin"
    }
    return $iterm
}

proc meco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Takes a pin off its net, if it has one, and puts it on the named net. An empty name leaves it open.
# Pins that were open in the base are listed, since the routing stage must clear a way to them.
set open_pins {}
proc meco_pin {inst_name pin net_name} {
    set iterm [pin_of $inst_name $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" && $net_name ne ""} {
        lappend ::open_pins [list $inst_name $pin]
    }
    if {$old ne "NULL"} {
        if {[$old isSpecial]} {
            error "meco: $inst_name/$pin is on the supply net [$old getName]"
        }
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    if {$net_name ne ""} {
        set net [meco_net $net_name]
        $iterm connect $net
        dict set ::touched $net_name 1
    }
    incr ::moves
}

source $::env(MECO_PATCH)

# A net that the patch left without pins goes.
set removed {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
        dict unset touched $name
        lappend removed $name
    }
}

set out [open $build_dir/meco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $out $name
}
close $out
set out [open $build_dir/meco_open_pins.txt w]
foreach entry $open_pins {
    puts $out $entry
}
close $out
set out [open $build_dir/meco_removed_nets.txt w]
foreach name [lsort $removed] {
    puts $out $name
}
close $out
puts "meco netlist: $moves pins moved, [dict size $touched] nets changed, [llength $removed] left empty and removed"

save_stage meco_netlist
