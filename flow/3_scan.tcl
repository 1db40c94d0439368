source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

read_db $flow_dir/2_grid.odb
read_libs
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each flop is replaced by the scan flop of the same function and drive, which has the same
# pins plus SCD and SCE. The instance keeps its name, so equivalence can pair registers.
set scan_enable [[$block findBTerm $scan_en_port] getNet]
set swap_list [open $flow_dir/3_scan_flops.txt w]
set scan_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> prefix base]} continue
    set twin [$db findMaster ${prefix}s$base]
    if {$twin eq "NULL"} { stage_fail "$master_name has no scan flop" }
    set name [$inst getName]
    set group [$inst getGroup]
    set scan_inst [odb::dbInst_create $block $twin "${name}_scan"]
    if {$group ne "NULL"} { $group addInst $scan_inst }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan_inst findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    [$scan_inst findITerm SCE] connect $scan_enable
    puts $swap_list "$name $master_name [$twin getName]"
    lappend scan_flops $scan_inst
}
close $swap_list
if {![llength $scan_flops]} { stage_fail "the netlist has no flops" }
puts "FLOW-INFO [llength $scan_flops] flops replaced by scan flops"

# Starting utilization: cells as synthesized with scan flops, taps left out, over the core
# less the macros. Kept in the database for the floorplan check.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] ne $tap_master} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
odb::dbDoubleProperty_create $block starting_cell_area [expr {$cell_area / $dbu2}]
odb::dbDoubleProperty_create $block starting_utilization $utilization
puts [format "FLOW-INFO starting utilization %.1f%% (%.0f um2 of cells)" [expr {100 * $utilization}] [expr {$cell_area / $dbu2}]]

# FIRST PLACEMENT
global_connect
global_placement -density $place_density
source flow/spares.tcl

# CLOCK DOMAINS
# Each flop joins the chains of the clock port that reaches it.
set domain [dict create]
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach register [all_registers -clock $clock -edge_triggered] {
        set name [[sta::sta_to_db_inst $register] getName]
        if {[dict exists $domain $name] && [dict get $domain $name] ne $port} {
            stage_fail "$name is clocked by both [dict get $domain $name] and $port"
        }
        dict set domain $name $port
    }
}

# Synchronizer first stages always precede their own second stage, so no chain ends on one.
set first_stages {}
foreach inst $scan_flops {
    foreach pattern $sync_first_stages {
        if {[string match $pattern [$inst getName]]} { lappend first_stages $inst }
    }
}
set follower [dict create]
foreach inst $first_stages {
    set q_net [[$inst findITerm Q] getNet]
    set second ""
    foreach iterm [$q_net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} {
            set second [$iterm getInst]
        }
    }
    if {$second eq ""} { stage_fail "no second stage after [$inst getName]" }
    dict set follower [$inst getName] [$second getName]
}
dict for {first second} $spare_pairs { dict set follower $first $second }
puts "FLOW-INFO [dict size $follower] synchronizer first stages and spare flop pairs"

# A tie cell, or a buffer after it, that no longer drives anything is removed, and so on back.
proc remove_unloaded {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            if {[$net getITermCount] + [$net getBTermCount] > 1} return
            lappend outputs $net
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs { odb::dbNet_destroy $net }
    foreach net $inputs {
        if {[$net getBTermCount]} continue
        if {![$net getITermCount]} {
            odb::dbNet_destroy $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { remove_unloaded [$iterm getInst] }
        }
    }
}

# CHAIN ORDER
# Flops of one clock are ordered along vertical stripes, up one stripe and down the next,
# and the order is cut into equal chains. A first stage and its second stage stay together.
set stripe [expr {round($scan_stripe_width * [$block getDbUnitsPerMicron])}]
proc snake_key {inst} {
    global stripe
    lassign [$inst getLocation] x y
    set column [expr {$x / $stripe}]
    if {$column % 2} { set y [expr {-$y}] }
    return [list $column $y]
}

set chain_total [tcl::mathop::+ {*}[dict values $scan_clocks]]
for {set chain 0} {$chain < $chain_total} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        if {[$block findBTerm $port] eq "NULL"} { stage_fail "the design has no port $port" }
    }
}
set test_mode_term [$block findBTerm $test_mode_port]
if {$test_mode_term eq "NULL" || [$test_mode_term getNet] eq "NULL"} { stage_fail "the design has no net on $test_mode_port" }
set test_mode_net [$test_mode_term getNet]
set chain_index 0
set chain_report [open $flow_dir/3_scan_chains.txt w]
foreach {clock_port chain_count} $scan_clocks {
    set units {}
    set seconds [dict values $follower]
    foreach inst $scan_flops {
        set name [$inst getName]
        if {![dict exists $domain $name]} { stage_fail "$name is on no clock" }
        if {[dict get $domain $name] ne $clock_port || $name in $seconds} continue
        set unit [list $inst]
        if {[dict exists $follower $name]} {
            lappend unit [$block findInst [dict get $follower $name]]
        }
        lappend units [list {*}[snake_key $inst] $unit]
    }
    set units [lsort -integer -index 0 [lsort -integer -index 1 $units]]
    set total 0
    foreach unit $units { incr total [llength [lindex $unit 2]] }
    if {$total < $chain_count} { stage_fail "$clock_port has $total flops for $chain_count chains" }

    set position 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set target [expr {($total * ($chain + 1)) / $chain_count}]
        set flops {}
        while {$position < $target && [llength $units]} {
            set unit [lindex $units 0]
            set units [lrange $units 1 end]
            lappend flops {*}[lindex $unit 2]
            incr position [llength [lindex $unit 2]]
        }

        # STITCH
        set scan_in [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
        set scan_out_port [$block findBTerm "scan_out\[$chain_index\]"]
        set previous $scan_in
        foreach inst $flops {
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm Q] connect $previous
            }
        }
        # The port leaves the tied net of the RTL, which may also hold other scan outputs.
        set tied_net [$scan_out_port getNet]
        $scan_out_port disconnect
        set out_net [odb::dbNet_create $block "scan_out_net_$chain_index"]
        $scan_out_port connect $out_net
        if {![llength [$tied_net getBTerms]]} {
            set drivers [lmap iterm [$tied_net getITerms] {$iterm getInst}]
            odb::dbNet_destroy $tied_net
            foreach driver $drivers { remove_unloaded $driver }
        }
        # The last flop reaches the port through an AND with test_mode, so that scan_out is 0 in
        # functional mode: the chain ends on flops without reset, which are unknown after reset.
        set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$chain_index"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $test_mode_net
        [$gate findITerm X] connect $out_net
        puts $chain_report "chain $chain_index $clock_port [llength $flops] [join [lmap inst $flops {$inst getName}]]"
        incr chain_index
    }
}
close $chain_report

# BUFFER TREES
# The scan enable and the asynchronous resets reach thousands of pins. Loads are cut into
# groups by place, each group gets a buffer at its centre, and the buffers are grouped again
# until one root buffer beside the driver drives the top level. Groups are formed within one
# part of the floorplan (band, west region, street, south channel), so that no group's wires
# have to cross a macro row. Repair would chain such nets across the die instead.
set macro_top [expr {round(($macro_north_y + $macro_height) * [$block getDbUnitsPerMicron])}]
set street_bottom [expr {round(($macro_south_y + $macro_height) * [$block getDbUnitsPerMicron])}]
set macro_west_edge [expr {round($macro_west * [$block getDbUnitsPerMicron])}]
proc floorplan_part {inst} {
    global macro_top street_bottom macro_west_edge
    lassign [$inst getLocation] x y
    if {$y >= $macro_top} { return 0 }
    if {$x < $macro_west_edge} { return 1 }
    if {$y >= $street_bottom} { return 2 }
    return 3
}

proc buffer_tree {net prefix} {
    global block db scan_leaf_fanout scan_top_fanout scan_buffer tree_root_buffer
    set loads {}
    set root_location {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set root_location [[$iterm getInst] getLocation]
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set root_location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set level 0
    set tree {}
    while {[llength $loads] > 1} {
        set root [expr {[llength $loads] <= $scan_top_fanout}]
        set fanout [expr {$level == 0 ? $scan_leaf_fanout : $scan_top_fanout}]
        set keyed {}
        foreach iterm $loads {
            set inst [$iterm getInst]
            lappend keyed [list [floorplan_part $inst] {*}[snake_key $inst] $iterm]
        }
        set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
        set groups {}
        if {$root} {
            set groups [list $keyed]
        } else {
            foreach part {0 1 2 3} {
                set members [lsearch -all -inline -integer -index 0 $keyed $part]
                for {set first 0} {$first < [llength $members]} {incr first $fanout} {
                    lappend groups [lrange $members $first [expr {$first + $fanout - 1}]]
                }
            }
        }
        set drivers {}
        foreach group $groups {
            set name "${prefix}_${level}_[llength $drivers]"
            set master [expr {$level == 0 ? $scan_buffer : $tree_root_buffer}]
            set branch [odb::dbNet_create $block "${name}_net"]
            set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
            set x 0
            set y 0
            foreach item $group {
                set iterm [lindex $item 3]
                $iterm disconnect
                $iterm connect $branch
                lassign [[$iterm getInst] getLocation] ix iy
                incr x $ix
                incr y $iy
            }
            [$buffer findITerm X] connect $branch
            [$buffer findITerm A] connect $net
            if {$root && $root_location ne ""} {
                $buffer setLocation {*}$root_location
            } else {
                $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            }
            $buffer setPlacementStatus PLACED
            lappend tree $name "${name}_net"
            lappend drivers [$buffer findITerm A]
        }
        set loads $drivers
        incr level
    }
    set_dont_touch $tree
    puts "FLOW-INFO [$net getName]: buffer tree of $level levels"
}

buffer_tree $scan_enable scan_en_buffer
set reset_pins [dict create]
foreach inst [$block getInsts] {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict incr reset_pins [[$iterm getNet] getName] }
    }
}
set reset_trees 0
dict for {net_name count} $reset_pins {
    if {$count > $tree_min_loads} {
        buffer_tree [$block findNet $net_name] reset_buffer_$reset_trees
        incr reset_trees
    }
}
join_regions

check_supply_pins
# SYNCHRONIZER STAGES
# Nothing may sit between the two stages of a synchronizer, and repair and hold fixing once put
# a buffer there, so each first stage's output net is kept whole from here on.
dict for {first second} $follower {
    if {[string match "spare_*" $first]} continue
    [[[$block findInst $first] findITerm Q] getNet] setDoNotTouch 1
}

write_db $flow_dir/3_scan.odb
