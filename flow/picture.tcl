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

# The M8 and M9 mesh would cover the cells, so its wires leave this session's copy.
foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
        odb::dbSWire_destroy $swire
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
