source flow/settings.tcl
source flow/load.tcl
set_thread_count [flow_input THREADS 4]

# INPUTS
set routed_db [flow_input ROUTED_DB $flow_dir/6_route.odb]
set routed_spef [flow_input ROUTED_SPEF $flow_dir/6_route_max.spef]
set wire_rc_file [flow_input WIRE_RC flow/wire_rc.tcl]
set layer_table $flow_dir/calibrate_wires_layers.tsv
foreach input [list $routed_db $routed_spef] {
    if {![file readable $input]} { stage_fail "calibration input $input is missing" }
}
file mkdir $flow_dir

read_db $routed_db
read_libs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK LEAVES
# A clock net is a leaf if it reaches a clock pin of a register or a macro.
# Every other clock net is a trunk, which the router keeps to the clock layers.
set leaf_nets [dict create]
foreach pin [all_registers -clock_pins] {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL"} { dict set leaf_nets [$net getId] 1 }
}
if {![dict size $leaf_nets]} { stage_fail "no register clock pin of $routed_db is on a net" }

# WIRES BY LAYER
# Length is taken along the centre line of each path, vias are counted by cut layer. Patches
# (rectangles) are left out, since they add a few hundredths of a micron.
set layers {li1 met1 met2 met3 met4 met5}
set cuts {mcon via via2 via3 via4}
set table [open $layer_table w]
puts $table [join [concat net kind pins $layers $cuts] \t]
set routed_nets 0
set decoder [odb::dbWireDecoder]
set path_starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set path_points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set kind signal
    if {[$net getSigType] eq "CLOCK"} {
        set kind [expr {[dict exists $leaf_nets [$net getId]] ? "clock_leaf" : "clock_trunk"}]
    }
    set length [dict create]
    foreach name [concat $layers $cuts] { dict set length $name 0 }
    $decoder begin $wire
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in $path_starts} {
            set last {}
        } elseif {$opcode in $path_points} {
            set point [$decoder getPoint]
            if {[llength $last]} {
                set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr length [[$decoder getLayer] getName] $step
            }
            set last $point
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set cut [[[$decoder getVia] getBottomLayer] getUpperLayer]
            if {$cut ne "NULL"} { dict incr length [$cut getName] }
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            foreach box [[$decoder getTechVia] getBoxes] {
                if {[[$box getTechLayer] getType] eq "CUT"} { dict incr length [[$box getTechLayer] getName] }
            }
        }
    }
    set row [list [$net getName] $kind [$net getITermCount]]
    foreach name $layers { lappend row [format %.3f [expr {double([dict get $length $name]) / $dbu}]] }
    foreach name $cuts { lappend row [dict get $length $name] }
    puts $table [join $row \t]
    incr routed_nets
}
close $table
puts "CALIBRATE routed nets $routed_nets"
if {!$routed_nets} { stage_fail "$routed_db has no routed nets" }

# FIT
# The Python half fits the layers from the table and the SPEF and writes the settings file.
set note "scripts/calibrate_wires.tcl on $routed_db and $routed_spef"
set record [flow_input CALIBRATION_RECORD ""]
if {$record ne ""} { append note " (run record $record)" }
proc fit {args} {
    if {[catch {exec python3 scripts/calibrate_wires.py {*}$args >@ stdout 2>@ stderr} message]} {
        stage_fail "the fit failed: $message"
    }
}
fit layers $layer_table $routed_spef $wire_rc_file $note $signal_layers $clock_layers

# CROWDING
# Global-route estimates scale each layer's capacitance between a lone and a crowded factor by
# the use of its gcells. With the fitted layer values in place, both parts are estimated apart
# on a route without capacity limits, and the two factors are fitted against extraction. The
# hook's set_crowding wraps the router's own option for them.
set crowding_hook [flow_input WIRE_HOOK tools/wire_hook.tcl]
if {![file readable $crowding_hook]} { stage_fail "the crowding hook $crowding_hook is missing" }
source $crowding_hook
source $wire_rc_file
foreach {layer values} $wire_layer_rc {
    lassign $values resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -infinite_cap -allow_congestion
set crowding_spefs {}
foreach {part factors} {lone {1.0 0.0} crowded {0.0 1.0}} {
    set_crowding {*}$factors
    set spef $flow_dir/calibrate_wires_$part.spef
    file delete -force $spef
    estimate_parasitics -global_routing -spef_file $spef
    if {![file readable $spef]} { stage_fail "the $part estimate wrote no $spef" }
    lappend crowding_spefs $spef
}
fit crowding $layer_table $routed_spef {*}$crowding_spefs $wire_rc_file
