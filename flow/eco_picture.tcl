source flow/common.tcl

set image runs/ocm_eco1_cells.png
if {[info exists ::env(PICTURE)]} {
    set image $::env(PICTURE)
}

read_lefs
read_def $build_dir/final.def

# The grid and its pins on the M9 straps would cover the cells, so they leave this session's copy.
foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}

# ECO CELLS
# The picture shows the cells of the cone patch and of its repair among the macros, so every other
# standard cell leaves this session's copy.
set eco_cells [dict create]
foreach file [list $build_dir/eco_final_cells.txt] {
    set in [open $file]
    while {[gets $in line] >= 0} {
        dict set eco_cells [lindex $line 0] 1
    }
    close $in
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $eco_cells [$inst getName]]} {
        incr count
    } elseif {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
puts "eco picture: $count cells drawn"

# Signal wires would hide the cells, so they leave this session's copy too.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

file mkdir [file dirname $image]
save_image -resolution 0.25 $image
exit
