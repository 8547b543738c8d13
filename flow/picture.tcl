source flow/common.tcl

set stage detail_place
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}
set image runs/ocm_$stage.png
if {[info exists ::env(PICTURE)]} {
    set image $::env(PICTURE)
}

read_lefs
read_def $build_dir/$stage.def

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

# microns per pixel
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}

file mkdir [file dirname $image]
save_image -resolution $resolution $image
exit
