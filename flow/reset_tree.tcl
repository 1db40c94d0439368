# RESET TREES
# The tree that the scan stage builds for a reset net is grouped before placement and only
# serves global placement. Once the loads are placed it is taken down and built again in fixed
# levels, as the clk tree is (floorplan note, Reset trees): leaves of a few dozen pins within a
# small box, then levels of buffers over a few of the level below each, every group within one
# part of the floorplan, hung on a spine of repeaters from a buffer beside the driver. Each buffer
# stands at its loads' centre, or beside the nearest of them where that centre falls on a macro,
# and every wire longer than the step gets repeaters.

proc reset_tree_remove {prefix} {
    set block [ord::get_db_block]
    set names [lmap inst [$block getInsts] {
        expr {[string match ${prefix}_* [$inst getName]] ? [$inst getName] : [continue]}
    }]
    foreach name $names {
        set inst [$block findInst $name]
        $inst setDoNotTouch 0
        [[$inst findITerm X] getNet] setDoNotTouch 0
    }
    set root ""
    foreach name $names {
        set inst [$block findInst $name]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {![string match ${prefix}_* [$input getName]]} { set root $input }
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    return $root
}

proc reset_tree_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reset_tree_centre {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A spot over a macro moves beside the nearest point of the group.
proc reset_tree_spot {centre points} {
    global reset_tree_macros
    lassign $centre x y
    set on_macro 0
    foreach box $reset_tree_macros {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set on_macro 1 }
    }
    if {!$on_macro} { return $centre }
    set best ""
    set nearest Inf
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $point
        }
    }
    return $best
}

proc reset_tree_edge {spot} {
    global reset_tree_macros dbu
    lassign $spot x y
    foreach box $reset_tree_macros {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set y [expr {$y - $y1 < $y2 - $y ? $y1 - 5 * $dbu : $y2 + 5 * $dbu}]
        }
    }
    return [list $x $y]
}

proc reset_tree_buffer {name master spot} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}$spot
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Repeaters from one point to another, at most a step apart, first along the row and then up or
# down. One that falls on a macro moves to the macro's edge. Returns the net that reaches the far
# end.
proc reset_tree_chain {name from to net} {
    global reset_trunk_step reset_branch_buffer dbu
    lassign $from x y
    lassign $to to_x to_y
    set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
    set steps [expr {int(ceil($length / ($reset_trunk_step * $dbu)))}]
    for {set step 1} {$step < $steps} {incr step} {
        set along [expr {$length * double($step) / $steps}]
        set across [expr {abs($to_x - $x)}]
        if {$along <= $across} {
            set spot [list [expr {round($x + ($to_x > $x ? $along : -$along))}] $y]
        } else {
            set rise [expr {$along - $across}]
            set spot [list $to_x [expr {round($y + ($to_y > $y ? $rise : -$rise))}]]
        }
        set buffer [reset_tree_buffer ${name}_$step $reset_branch_buffer [reset_tree_edge $spot]]
        [$buffer findITerm A] connect $net
        set net [[$buffer findITerm X] getNet]
    }
    return $net
}

# Floorplan part of a point, as the clock tree parts them: band, west region, street (with the
# column channels of the north row) and south channel.
proc reset_tree_part {point} {
    global macro_north_y macro_south_y macro_height macro_west dbu
    lassign $point x y
    if {$y >= ($macro_north_y + $macro_height) * $dbu} { return band }
    if {$x < $macro_west * $dbu} { return west }
    if {$y >= ($macro_south_y + $macro_height) * $dbu} { return street }
    return south
}

proc reset_tree_span {members} {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Splits {x y item} members at the median of the longer side until each group has at most
# fanout members within span microns.
proc reset_tree_split {members fanout span} {
    global dbu
    if {[llength $members] <= $fanout && [reset_tree_span $members] <= $span * $dbu} { return [list $members] }
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [reset_tree_split [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
                [reset_tree_split [lrange $sorted $half end] $fanout $span]]
}

# A buffer of the given master over a group of {x y pin} members, at their centre or beside the
# nearest of them where that falls on a macro; each member farther than a step gets repeaters.
# Returns {x y input-pin} of the new buffer.
proc reset_tree_node {prefix level master members} {
    global reset_tree_count
    set points [lmap member $members {lrange $member 0 1}]
    set name ${prefix}_${level}_[incr reset_tree_count]
    set spot [reset_tree_spot [reset_tree_centre $points] $points]
    set buffer [reset_tree_buffer $name $master $spot]
    set net [[$buffer findITerm X] getNet]
    set index 0
    foreach member $members {
        [lindex $member 2] connect [reset_tree_chain ${name}_[incr index] $spot [lrange $member 0 1] $net]
    }
    return [list {*}$spot [$buffer findITerm A]]
}

# One level of buffers over groups of members, each group formed within one part of the floorplan.
proc reset_tree_level {prefix level master members fanout span} {
    set parts [dict create]
    foreach member $members { dict lappend parts [reset_tree_part [lrange $member 0 1]] $member }
    set nodes {}
    dict for {part group_members} $parts {
        foreach group [reset_tree_split $group_members $fanout $span] {
            lappend nodes [reset_tree_node $prefix $level $master $group]
        }
    }
    return $nodes
}

proc reset_tree_build {prefix} {
    global reset_tree_count reset_tree_macros dbu reset_leaf_fanout reset_leaf_span reset_leaf_buffer \
        reset_branch_buffer reset_levels reset_trunk_step
    set block [ord::get_db_block]
    set reset_tree_macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend reset_tree_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set root [reset_tree_remove $prefix]
    if {$root eq ""} { stage_fail "no reset tree named $prefix to rebuild" }
    set driver ""
    set members {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        lappend members [list {*}[reset_tree_point $iterm] $iterm]
    }
    if {$driver eq ""} { stage_fail "[$root getName] has no driver" }
    foreach member $members { [lindex $member 2] disconnect }
    set reset_tree_count 0

    # LEVELS
    # Leaves over the loads, then each level of reset_levels over the one below, every group
    # within one part of the floorplan.
    set nodes [reset_tree_level $prefix 1 $reset_leaf_buffer $members $reset_leaf_fanout $reset_leaf_span]
    set counts [list [llength $nodes]]
    set level 1
    foreach {fanout span} $reset_levels {
        if {[llength $nodes] <= 1} break
        set nodes [reset_tree_level $prefix [incr level] $reset_branch_buffer $nodes $fanout $span]
        lappend counts [llength $nodes]
    }

    # TRUNK
    # A buffer beside the driver heads a spine of repeaters, a step apart, along the driver's row
    # to the farthest top buffer. Each top buffer hangs on the spine repeater nearest to it, with
    # repeaters of its own where it lies more than a step away.
    lassign [reset_tree_point $driver] driver_x driver_y
    set step [expr {$reset_trunk_step * $dbu}]
    set far [tcl::mathfunc::max {*}[lmap node $nodes {expr {abs([lindex $node 0] - $driver_x)}}]]
    set spine_count [expr {int(ceil($far / $step))}]
    set direction [expr {[lindex [lindex $nodes 0] 0] >= $driver_x ? 1 : -1}]
    set spine {}
    set net $root
    for {set index 0} {$index <= $spine_count} {incr index} {
        set spot [reset_tree_edge [list [expr {round($driver_x + $direction * $index * $step)}] $driver_y]]
        set repeater [reset_tree_buffer ${prefix}_0_$index $reset_branch_buffer $spot]
        [$repeater findITerm A] connect $net
        set net [[$repeater findITerm X] getNet]
        lappend spine [list {*}$spot $net]
    }
    set hung [dict create]
    foreach node $nodes {
        lassign $node x y input
        set best 0
        set nearest Inf
        set index 0
        foreach point $spine {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set best $index
            }
            incr index
        }
        dict lappend hung $best $node
    }
    # Beside each spine repeater with top buffers on it, a tap buffer drives them, so that the
    # spine itself carries only the next repeater and the tap.
    dict for {index hung_nodes} $hung {
        lassign [lindex $spine $index] spine_x spine_y spine_net
        set tap [reset_tree_buffer ${prefix}_0_${index}_0 $reset_branch_buffer [list $spine_x $spine_y]]
        [$tap findITerm A] connect $spine_net
        set tap_net [[$tap findITerm X] getNet]
        set count 0
        foreach node $hung_nodes {
            lassign $node x y input
            $input connect [reset_tree_chain ${prefix}_0_${index}_[incr count] [list $spine_x $spine_y] [list $x $y] $tap_net]
        }
    }
    set steps [llength $spine]
    set names [lmap inst [$block getInsts] {
        expr {[string match ${prefix}_* [$inst getName]] ? [$inst getName] : [continue]}
    }]
    set_dont_touch $names
    set_dont_touch [lmap name $names {string cat $name _net}]
    puts "FLOW-INFO [$root getName]: reset tree of [llength $counts] levels ([join $counts {, }] buffers from the leaves up) on a spine of $steps buffers, [llength $names] buffers, [llength $members] loads"
}
