# Failing setup endpoints of one scene of a layout database, one line each, for the table of
# failing endpoints by unit and cause (scripts/endpoint_table.py groups them).
#   TABLE_DB      the database (placed, with the tree, or routed)
#   TABLE_SPEF    extracted parasitics of the corner; empty: the placement estimates
#   TABLE_CORNER  the flow's corner (settings: corners); default slow
#   TABLE_OUT     the list written: slack, startpoint, endpoint, depth, net length
#   TABLE_MODE    func or shift
#   TABLE_TREE    1 once the clock tree is built, else 0
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

proc table_input {name} {
    if {![info exists ::env($name)]} { stage_fail "$name is not set" }
    return $::env($name)
}
set db [table_input TABLE_DB]
set spef [table_input TABLE_SPEF]
set out [table_input TABLE_OUT]
set mode [table_input TABLE_MODE]
set corner [flow_input TABLE_CORNER slow]
if {![file readable $db]} { stage_fail "cannot read $db" }
if {$spef ne "" && ![file readable $spef]} { stage_fail "cannot read $spef" }

read_db $db
# After the tree the clocks are propagated and the budgets count from the mean arrival.
set ::clock_tree_built [table_input TABLE_TREE]
read_scenes [list $corner]
set_wire_values
if {$spef ne ""} {
    read_spef -corner ${mode}_$corner $spef
} else {
    estimate_parasitics -placement
}
set scene [get_scenes ${mode}_$corner]
set paths [find_timing_paths -scenes $scene -path_delay max -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set fh [open $out w]
puts $fh "# [llength $paths] failing endpoints of $db at ${mode}_$corner, clock tree built: $::clock_tree_built, parasitics: [expr {$spef eq "" ? "placement estimate" : $spef}]"
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set points [get_property $path points]
    puts $fh [format "%.3f\t%s\t%s\t%d" [get_property $path slack] $start $end [llength $points]]
}
close $fh
puts "FLOW-INFO [llength $paths] failing endpoints written to $out"
