source flow/settings.tcl
source flow/load.tcl

set design_file [flow_input CHECK_INPUT $flow_dir/8_eco.odb]
if {[file extension $design_file] eq ".def"} {
    read_lefs
    read_def $design_file
} else {
    read_db $design_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Feed points for the drop analysis: the middle of the supply pin at each end of every met5
# strap, where the parent's ring meets it on the west and east edges. Printed as the
# [power] sources of the sign-off configuration.
set failures 0
set lines {}
foreach net_name [list $power_net $ground_net] {
    set points {}
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_layer} continue
                if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} continue
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            }
        }
    }
    set west [llength [lsearch -all -inline -real -index 0 $points [expr {[$die xMin] / double($dbu) + $supply_pin_length / 2}]]]
    set east [expr {[llength $points] - $west}]
    puts [format "POWER %s: %d strap ends, %d west and %d east" $net_name [llength $points] $west $east]
    if {!$west || !$east || $west != $east} {
        puts "POWER FAIL $net_name has no pair of strap ends on the west and east edges"
        incr failures
    }
    set items [lmap point [lsort -real -index 1 [lsort -real -index 0 $points]] {
        format {["%s", %.2f, %.2f]} $supply_layer {*}$point
    }]
    lappend lines "sources.$net_name = \[[join $items {, }]\]"
}

puts "POWER sources for the sign-off configuration:"
foreach line $lines { puts $line }
if {$failures} { exit 1 }
exit 0
