source flow/settings.tcl
source flow/load.tcl
set work $::env(ECO_WORK)
set_thread_count [flow_input ECO_THREADS 4]

proc eco_fail {message} {
    puts "ECO-FAIL $message"
    exit 1
}
proc lap {label} {
    global lap_start
    set now [clock milliseconds]
    puts [format "ECO-TIME %-28s %7.2f s" $label [expr {($now - $lap_start) / 1000.0}]]
    set lap_start $now
}
set lap_start [clock milliseconds]

# READ
read_lefs
read_lef $work/scratch.lef
read_def $::env(ECO_START_DEF)
source $work/plan.tcl
set db [ord::get_db]
set block [ord::get_db_block]
lap read

# EDITS
foreach edit $eco_edits {
    lassign $edit verb instance_name pin_name net_name
    if {$verb eq "create_net"} {
        odb::dbNet_create $block $instance_name
        continue
    }
    set instance [$block findInst $instance_name]
    if {$instance eq "NULL"} { eco_fail "no cell $instance_name" }
    set iterm [$instance findITerm $pin_name]
    if {$iterm eq "NULL"} { eco_fail "no pin $instance_name/$pin_name" }
    if {$verb eq "disconnect"} {
        $iterm disconnect
    } else {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { eco_fail "no net $net_name" }
        $iterm connect $net
    }
}

# PINS AT THE OLD VIAS
# Each touched cell takes a copy of its master whose changed pins are the met1 pads of the
# vias already there, so the route ends on met1 and draws no new li1 or mcon.
foreach {instance_name copy_name} $eco_copies {
    set copy [$db findMaster $copy_name]
    if {$copy eq "NULL"} { eco_fail "no scratch master $copy_name" }
    if {![[$block findInst $instance_name] swapMaster $copy]} { eco_fail "cannot swap $instance_name to $copy_name" }
}

# CHANGED NETS
set changed [dict create]
foreach net_name $eco_nets {
    set net [$block findNet $net_name]
    dict set changed $net 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
lap edits

# HELD NETS
# Every other net becomes special with its wiring copied shape by shape, so the router sees it
# as fixed metal and cannot move it. Regular wires of these nets would be pushed aside.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[dict exists $changed $net] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set box [$via getBBox]
                odb::dbSBox_create $special_wire $via \
                    [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held_nets
}
puts "ECO-INFO $held_nets nets held as special, $held_shapes shapes"
lap "hold nets"

# ROUTE
set_routing_layers -signal met1-met4
global_route -allow_congestion
lap "global route"
# Antennas are cured by metal bridges alone (ECO_ANTENNA=bridge) or not at all (off). A long
# new run of met3 beside the gate broke the side-area rule where the old route had climbed to met4.
set antenna_option [expr {[flow_input ECO_ANTENNA bridge] eq "bridge" ? "-bridge_antennas" : "-skip_antennas"}]
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 $antenna_option -no_timing \
    -output_drc $work/scratch_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
lap "detailed route"
puts "ECO-ROUTE markers $markers"

# CHECKS
set faults 0
foreach net_name $eco_nets {
    set count [check_antennas -net $net_name]
    puts "ECO-ANTENNA $net_name $count"
    incr faults $count
}
# The held shapes are dropped before writing: only the changed nets are read back, and patch
# rectangles odd in both directions cannot be written as special paths.
foreach net [$block getNets] {
    if {[dict exists $changed $net]} continue
    foreach special_wire [$net getSWires] { odb::dbSWire_destroy $special_wire }
}
write_def $work/scratch_routed.def
lap "checks and write"
if {$markers > 0} { eco_fail "the route leaves $markers markers" }
if {$faults > 0} { eco_fail "$faults antenna violations on the changed nets" }
