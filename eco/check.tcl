source flow/settings.tcl
source flow/load.tcl
set work $::env(ECO_WORK)
set label [flow_input ECO_LABEL 9_eco]
set_thread_count [flow_input ECO_THREADS 4]
proc lap {text} {
    global lap_start
    set now [clock milliseconds]
    puts [format "ECO-TIME %-28s %7.2f s" $text [expr {($now - $lap_start) / 1000.0}]]
    set lap_start $now
}
set lap_start [clock milliseconds]
proc eco_fail {message} {
    puts "ECO-FAIL $message"
    exit 1
}

read_lefs
read_def $::env(ECO_DEF)
lap read

# ANTENNAS
# The check only counts: a violation stops the procedure, and no diode is added.
set antennas [check_antennas -report_file $work/${label}_antenna.rpt]
puts "ECO-CHECK antenna nets $antennas"
lap antennas

# WIRING AND RULES
set wiring [check_wiring -verbose]
puts "ECO-CHECK wiring faults $wiring"
lap wiring
drt::check_drc -output_file $work/${label}_drc.rpt
set markers 0
if {[file exists $work/${label}_drc.rpt]} {
    set channel [open $work/${label}_drc.rpt r]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts "ECO-CHECK rule markers $markers"
lap "rule check"
# The wiring check also lists dead ends and overlaps of one net, which the access stubs and
# the joins at kept vias make without an open or a short; the make rule fails on any other kind.
if {$antennas > 0 || $markers > 0} {
    puts "ECO-FAIL $antennas antenna nets, $markers rule markers"
    exit 1
}

# VIEWS
# The cells are those of the start, so its floorplan record, dont_touch marks and routing
# layers stay.
set_routing_layers -signal $signal_layers -clock $clock_layers
source $work/start_record.tcl
set block [ord::get_db_block]
foreach name [array names start_property] {
    odb::dbDoubleProperty_create $block $name $start_property($name)
}
foreach name $start_dont_touch {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { eco_fail "$name of the start is not in the change" }
    $inst setDoNotTouch 1
}
write_db $work/9_eco.odb
write_verilog -remove_cells $physical_masters $work/9_eco.v
