source flow/settings.tcl
source flow/load.tcl

read_lefs
read_def [flow_input PICTURE_DEF $flow_dir/4_place.def]

# The supply straps would hide the cells, so they are dropped from this copy of the layout.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    }
}
save_image -width [flow_input PICTURE_WIDTH 1600] [flow_input PICTURE $flow_dir/4_place.png]
