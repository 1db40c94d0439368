# CLK BALANCE AT SEVERAL CORNERS
# The ECO stage sizes the routed clk tree against the leaves' arrivals at every corner in
# eco_clock_corners, each toward its own target. Balanced at ss_100C_1v60 alone, the 1.4 tree
# spread its registers over 0.515 ns there and 0.780 ns at ss_n40C_1v60, because the branches
# slowed with delay cells gain more cell delay cold than those that are long in wire.
proc clock_corner_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] ||
        [regexp {\(clk \^\) r -+:-+ f (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    stage_fail "no clk arrival at $pin in $scene"
}

# Mean and latest leaf output arrival in each scene: {scene {mean latest} ...}.
proc clock_corner_leaf_arrivals {leaves scenes} {
    set result {}
    foreach scene $scenes {
        set ends [lmap leaf $leaves {clock_corner_arrival [$leaf getName]/Y $scene}]
        lappend result $scene [list [expr {[tcl::mathop::+ {*}$ends] / [llength $ends]}] [tcl::mathfunc::max {*}$ends]]
    }
    return $result
}

# Worst distance from the target over the scenes, scaled to the first scene's, where each
# scene's distance counts in proportion to its target.
proc clock_corner_error {arrivals targets} {
    set first [lindex $targets 1]
    set worst 0.0
    foreach {scene values} $arrivals {
        set target [dict get $targets $scene]
        set worst [expr {max($worst, abs([lindex $values 0] - $target) * $first / $target)}]
    }
    return $worst
}

proc clock_corner_balance {insts size_lists targets tolerance slew_limit} {
    set db [ord::get_db]
    set scenes [dict keys $targets]
    set resized 0
    set worst_before 0.0
    set worst_after 0.0
    foreach inst $insts {
        set leaves [clock_leaves $inst]
        set arrivals [clock_corner_leaf_arrivals $leaves $scenes]
        set error [clock_corner_error $arrivals $targets]
        set worst_before [expr {max($worst_before, $error)}]
        set bounds [dict map {scene values} $arrivals {
            expr {max([dict get $targets $scene] + $tolerance, [lindex $values 1])}
        }]
        set best [[$inst getMaster] getName]
        set best_error $error
        set sizes [lindex [lmap list $size_lists {expr {$best in $list ? $list : [continue]}}] 0]
        if {$error > $tolerance} {
            foreach size $sizes {
                if {$size eq [[$inst getMaster] getName]} continue
                $inst swapMaster [$db findMaster $size]
                set next [clock_corner_leaf_arrivals $leaves $scenes]
                set next_error [clock_corner_error $next $targets]
                set within 1
                dict for {scene values} $next {
                    if {[lindex $values 1] > [dict get $bounds $scene]} { set within 0 }
                }
                if {$next_error < $best_error && $within && [clock_slew $inst] <= $slew_limit} {
                    set best $size
                    set best_error $next_error
                }
            }
            if {$best ne [[$inst getMaster] getName]} { $inst swapMaster [$db findMaster $best] }
            if {$best_error != $error} { incr resized }
        }
        set worst_after [expr {max($worst_after, $best_error)}]
    }
    puts [format "FLOW-INFO clk balance of %d cells from %s at %s: worst %.3f ns from the targets, %d resized, then %.3f ns" \
        [llength $insts] [[lindex $insts 0] getName] [join $scenes {, }] $worst_before $resized $worst_after]
}
