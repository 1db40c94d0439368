# RESET TREES
# The tree that the scan stage builds for a reset net is grouped before placement and only
# serves global placement. Once the loads are placed it is taken down and built again from
# the driver: a trunk of repeaters to the loads' centre, then groups split at the median of
# their longer side, four ways at each level, down to leaves of a few dozen pins within a
# small box. Each buffer stands at its loads' centre, or beside the nearest of its children
# where that centre falls on a macro, and a branch longer than the trunk step gets repeaters.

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

# Splits a list of {x y item} at the median of its longer side.
proc reset_tree_halves {members} {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc reset_tree_span {members} {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Builds the subtree of a group of {x y iterm} and returns {x y input-iterm} of its top buffer.
proc reset_tree_group {prefix members level} {
    global reset_leaf_fanout reset_leaf_span reset_leaf_buffer reset_branch_buffer reset_tree_count reset_tree_depth dbu
    set points [lmap member $members {lrange $member 0 1}]
    if {[llength $members] <= $reset_leaf_fanout && [reset_tree_span $members] <= $reset_leaf_span * $dbu} {
        set children $members
        set master $reset_leaf_buffer
    } else {
        set groups {}
        foreach half [reset_tree_halves $members] {
            if {[llength $half] > 1} {
                lappend groups {*}[reset_tree_halves $half]
            } elseif {[llength $half]} {
                lappend groups $half
            }
        }
        set children {}
        foreach group $groups { lappend children [reset_tree_group $prefix $group [expr {$level + 1}]] }
        set points [lmap child $children {lrange $child 0 1}]
        set master $reset_branch_buffer
    }
    set reset_tree_depth [expr {max($reset_tree_depth, $level + 1)}]
    set name ${prefix}_${level}_[incr reset_tree_count]
    set spot [reset_tree_spot [reset_tree_centre $points] $points]
    set buffer [reset_tree_buffer $name $master $spot]
    set net [[$buffer findITerm X] getNet]
    set index 0
    foreach child $children {
        [lindex $child 2] connect [reset_tree_chain ${name}_[incr index] $spot [lrange $child 0 1] $net]
    }
    return [list {*}$spot [$buffer findITerm A]]
}

proc reset_tree_build {prefix} {
    global reset_tree_count reset_tree_depth reset_tree_macros dbu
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
    set reset_tree_depth 0
    lassign [reset_tree_group $prefix $members 1] top_x top_y top_input

    # TRUNK
    # Repeaters from the driver to the top buffer, as on the branches.
    set previous [reset_tree_chain ${prefix}_0 [reset_tree_point $driver] [list $top_x $top_y] $root]
    set steps [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] ${prefix}_0_*]]
    $top_input connect $previous
    set names [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match ${prefix}_* [$inst getName]] ? [$inst getName] : [continue]}
    }]
    set_dont_touch $names
    set_dont_touch [lmap name $names {string cat $name _net}]
    puts "FLOW-INFO [$root getName]: reset tree of $reset_tree_depth levels below a trunk of $steps repeaters, [llength $names] buffers, [llength $members] loads"
}
