source flow/settings.tcl
source flow/load.tcl
set work $::env(ECO_WORK)

# The DEF of the change carries no database attributes, so the start's floorplan record and
# dont_touch marks are written out for the change's database to take over.
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set record [open $work/start_record.tcl w]
foreach name {starting_cell_area starting_utilization} {
    set property [odb::dbDoubleProperty_find $block $name]
    if {$property eq "NULL"} { stage_fail "the start database has no $name" }
    puts $record [list set start_property($name) [$property getValue]]
}
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { lappend kept [$inst getName] }
}
puts $record [list set start_dont_touch $kept]
close $record
puts "ECO-INFO [llength $kept] dont_touch cells in the start database"
