source flow/settings.tcl
source flow/load.tcl

set design_file [flow_input AREA_INPUT $flow_dir/8_eco.odb]
read_db $design_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLASSES
# Added cells are told apart by the prefix each step gives its instances; everything else came
# from the netlist and is counted at its present size.
set classes {
    TAP       "well taps"
    clkbuf    "clock tree buffers"
    rebuffer  "timing repair buffers (placement and after the tree)"
    load      "load splitting buffers of timing repair"
    max       "slew, capacitance and fanout repair"
    hold      "hold buffers"
    input     "input port buffers"
    output    "output port buffers"
    ANTENNA   "antenna diodes"
    antbuf    "antenna repair buffers"
    antload   "antenna repair load buffers"
    scan      "scan enable tree and scan_out gates"
    reset     "reset buffer trees"
}
set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *fill_* [$master getName]]} continue
    set class netlist
    foreach {prefix text} $classes {
        if {[string match ${prefix}* [$inst getName]] && ![string match {*[.$]*} [$inst getName]]} {
            set class $prefix
            break
        }
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr counts $class
    dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area}]
}

# REPORT
set total 0.0
dict for {class area} $areas { set total [expr {$total + $area}] }
set report [open [file rootname $design_file]_area.rpt w]
puts $report [format "%-10s %-56s %8s %12s %7s" class kind cells area_um2 share]
foreach {class text} [concat netlist {"cells of the netlist, as sized now"} $classes] {
    if {![dict exists $counts $class]} continue
    puts $report [format "%-10s %-56s %8d %12.0f %6.1f%%" $class $text [dict get $counts $class] \
        [dict get $areas $class] [expr {100 * [dict get $areas $class] / $total}]]
}
puts $report [format "%-10s %-56s %8d %12.0f" total "standard cells, fill left out" \
    [tcl::mathop::+ {*}[dict values $counts]] $total]
close $report
puts [exec cat [file rootname $design_file]_area.rpt]
