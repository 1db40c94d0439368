# CLK SPREAD AT SEVERAL CORNERS
# The ECO stage sizes the routed clk tree against the clock report's own measures at several
# corners at once. Balanced at ss_100C_1v60 alone, the 1.4 tree spread its registers over
# 0.515 ns there and 0.780 ns at ss_n40C_1v60, because the branches slowed with delay cells gain
# more cell delay cold than those that are long in wire. Balanced toward each corner's median
# leaf, a cell moved its early leaves with its late ones: on the first 1.5.2 layout that took
# the routed leaves from 3.053-3.875 ns to 2.904-3.925 ns at ss_100C_1v60.
#
# Routing moves the tree mostly above the gates: against the placement estimates, the taps'
# stages spread from -0.08 to +0.15 ns and the hubs' from +0.01 to +0.12 ns, the gates',
# branches' and leaves' by about 0.02 ns. The spread step therefore prices the whole tree. A leaf
# costs the square of the time by which its registers lie outside a window about the median leaf
# of each scene, and an SRAM clock pin a hundred times the square of the time by which it lies
# farther than its bound from the register mean. Level by level from the hubs down to the leaves'
# drivers, each cell takes the size of its list that lowers the cost most, as long as no scene's
# register spread or SRAM offset grows past the worst of them against the report's limits, and
# its own edge and those of the tree cells it drives stay within their bounds or no slower than
# they were. Then, one cell at a time on the driver chains of the leaves that cost most, late and
# early, the leaves included, the same rule.

proc clock_corner_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] ||
        [regexp {\(clk \^\) r -+:-+ f (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    stage_fail "no clk arrival at $pin in $scene"
}

namespace eval clock_spread {
    variable kind [dict create]
    variable leaves {}
    variable offsets [dict create]
    variable out [dict create]
    variable below [dict create]
    variable scenes {}
    variable limits {}
    variable state {}
}

# The input pins that a tree cell drives.
proc clock_spread_loads {inst} {
    set output [clock_output $inst]
    if {$output eq ""} { return {} }
    return [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The edge that a size may not make worse than its bound: at a leaf, the slowest at its pins.
proc clock_spread_edge {inst} {
    if {[string match clk_leaf_* [$inst getName]]} { return [clock_leaf_edge $inst] }
    return [clock_slew $inst]
}

# Cost and worst measure of a set of leaf arrivals: {cost worst detail}, where the detail holds
# per scene {spread offset {leaf cost ...}}.
proc clock_spread_cost {out} {
    upvar #0 clock_spread::offsets offsets clock_spread::scenes scenes clock_spread::limits limits
    lassign $limits window share spread_limit offset_limit sram_bound
    set cost 0.0
    set worst 0.0
    set detail {}
    foreach scene $scenes {
        set late -Inf
        set early Inf
        set total 0.0
        set count 0
        set leaf_arrivals {}
        dict for {name at} [dict get $out $scene] {
            lassign [dict get $offsets $scene $name] registers macros
            if {![llength $registers]} continue
            lassign $registers least most offset_sum pins
            if {$at + $most > $late} { set late [expr {$at + $most}]; set latest $name }
            if {$at + $least < $early} { set early [expr {$at + $least}]; set earliest $name }
            set total [expr {$total + $pins * $at + $offset_sum}]
            incr count $pins
            lappend leaf_arrivals $at
        }
        set mean [expr {$total / $count}]
        set leaf_arrivals [lsort -real $leaf_arrivals]
        set centre [lindex $leaf_arrivals [expr {int(ceil($share * [llength $leaf_arrivals])) - 1}]]
        set far 0.0
        set costs {}
        dict for {name at} [dict get $out $scene] {
            lassign [dict get $offsets $scene $name] registers macros
            set leaf_cost 0.0
            if {[llength $registers]} {
                lassign $registers least most
                set over [expr {max(0.0, $at + $most - $centre - $window / 2, $centre - $window / 2 - $at - $least)}]
                set leaf_cost [expr {$over * $over}]
            }
            foreach offset $macros {
                set distance [expr {$at + $offset - $mean}]
                if {abs($distance) > abs($far)} { set far $distance }
                set over [expr {max(0.0, abs($distance) - $sram_bound)}]
                set leaf_cost [expr {$leaf_cost + 100 * $over * $over}]
            }
            if {$leaf_cost > 0} { lappend costs $name [expr {$at > $centre ? $leaf_cost : -$leaf_cost}] }
            set cost [expr {$cost + $leaf_cost}]
        }
        set spread [expr {$late - $early}]
        set worst [expr {max($worst, $spread / $spread_limit, abs($far) / $offset_limit)}]
        lappend detail $scene [list $spread $far $costs $latest $earliest]
    }
    return [list $cost $worst $detail]
}

# Reads the tree: the cells that may be resized, the leaves and their pins' offsets.
proc clock_spread_read {passes scenes limits tree_slew leaf_slew} {
    namespace upvar clock_spread kind kind leaves leaves offsets offsets out out below below \
        state state
    set clock_spread::scenes $scenes
    set clock_spread::limits $limits
    set kind [dict create]
    foreach {level cells size_lists slew} $passes {
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            set sizes [lindex [lmap list $size_lists {expr {$master in $list ? $list : [continue]}}] 0]
            if {![llength $sizes]} continue
            dict set kind [$inst getName] [list $sizes [expr {$level eq "leaf" ? $leaf_slew : $tree_slew}]]
        }
    }
    set leaves [dict get $passes leaf]
    set offsets [dict create]
    set out [dict create]
    set below [dict create]
    foreach leaf $leaves {
        set name [$leaf getName]
        set registers {}
        set macros {}
        foreach iterm [clock_spread_loads $leaf] {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[[[$iterm getInst] getMaster] isBlock]} { lappend macros $pin } else { lappend registers $pin }
        }
        foreach scene $scenes {
            set at [clock_corner_arrival $name/Y $scene]
            dict set out $scene $name $at
            set ends [lmap pin $registers {expr {[clock_corner_arrival $pin $scene] - $at}}]
            set register_offsets [expr {[llength $ends] ? [list [tcl::mathfunc::min {*}$ends] \
                [tcl::mathfunc::max {*}$ends] [tcl::mathop::+ {*}$ends] [llength $ends]] : {}}]
            set macro_offsets [lmap pin $macros {expr {[clock_corner_arrival $pin $scene] - $at}}]
            dict set offsets $scene $name [list $register_offsets $macro_offsets]
        }
    }
    set state [clock_spread_cost $out]
}

# Tries the sizes on one cell and keeps the best if it lowers the cost. Returns 1 if it did.
proc clock_spread_size {inst sizes} {
    namespace upvar clock_spread kind kind leaves leaves out out below below state state scenes scenes
    set db [ord::get_db]
    lassign $state cost worst
    set master [[$inst getMaster] getName]
    set parent [clock_driver $inst]
    set key [expr {$parent eq "" ? "" : [$parent getName]}]
    if {![dict exists $below $key]} { dict set below $key [expr {$parent eq "" ? $leaves : [clock_leaves $parent]}] }
    set watched [list $inst]
    foreach iterm [clock_spread_loads $inst] {
        if {[dict exists $kind [[$iterm getInst] getName]]} { lappend watched [$iterm getInst] }
    }
    set edges [lmap cell $watched {clock_spread_edge $cell}]
    set best ""
    set best_state $state
    foreach size $sizes {
        if {$size eq $master} continue
        $inst swapMaster [$db findMaster $size]
        set within 1
        foreach cell $watched edge $edges {
            if {[clock_spread_edge $cell] > max([lindex [dict get $kind [$cell getName]] 1], $edge)} { set within 0; break }
        }
        if {$within} {
            set next $out
            foreach scene $scenes {
                foreach other [dict get $below $key] {
                    dict set next $scene [$other getName] [clock_corner_arrival [$other getName]/Y $scene]
                }
            }
            set next_state [clock_spread_cost $next]
            if {[lindex $next_state 0] < [lindex $best_state 0] - 1e-6 && [lindex $next_state 1] <= $worst + 1e-6} {
                set best [list $size $next]
                set best_state $next_state
            }
        }
        $inst swapMaster [$db findMaster $master]
    }
    if {$best eq ""} { return 0 }
    lassign $best size out
    $inst swapMaster [$db findMaster $size]
    set state $best_state
    return 1
}

proc clock_spread_text {values} {
    set parts {}
    dict for {scene numbers} [lindex $values 2] {
        lappend parts [format "%s %.3f/%+.3f (%s to %s)" $scene [lindex $numbers 0] [lindex $numbers 1] \
            [lindex $numbers 4] [lindex $numbers 3]]
    }
    return [format "cost %.4f, %s" [lindex $values 0] [join $parts {, }]]
}

proc clock_spread {passes scenes limits tree_slew leaf_slew rounds chains max_moves} {
    clock_spread_read $passes $scenes $limits $tree_slew $leaf_slew
    upvar #0 clock_spread::kind kind clock_spread::state state clock_spread::out out
    puts "FLOW-INFO clk spread before: register spread/SRAM offset [clock_spread_text $state]"
    set resized 0
    for {set round 0} {$round < $rounds} {incr round} {
        foreach {level cells size_lists slew} $passes {
            if {$level eq "leaf"} continue
            set count 0
            foreach inst $cells {
                if {![dict exists $kind [$inst getName]]} continue
                incr count [clock_spread_size $inst [lindex [dict get $kind [$inst getName]] 0]]
            }
            incr resized $count
            puts "FLOW-INFO clk spread round [expr {$round + 1}] $level: $count of [llength $cells] resized, [clock_spread_text $state]"
        }
    }
    # The chains of the leaves that cost most, late and early, one size at a time.
    set block [ord::get_db_block]
    set moves 0
    while {$moves < $max_moves} {
        set leaf_costs [dict create]
        dict for {scene values} [lindex $state 2] {
            foreach {name leaf_cost} [lindex $values 2] {
                set before [expr {[dict exists $leaf_costs $name] ? [dict get $leaf_costs $name] : 0.0}]
                dict set leaf_costs $name [expr {$before + $leaf_cost}]
            }
        }
        set ranked [lsort -real -stride 2 -index 1 [dict get $leaf_costs]]
        set starts [concat [lrange $ranked 0 [expr {2 * $chains - 1}]] [lrange [lreverse $ranked] 0 [expr {2 * $chains - 1}]]]
        set tried [dict create]
        set moved 0
        foreach {first leaf_cost} $starts {
            # lreverse leaves the pairs the other way round.
            if {![string is double -strict $leaf_cost]} { lassign [list $leaf_cost $first] first leaf_cost }
            set inst [$block findInst $first]
            while {!$moved && $inst ne "" && [dict exists $kind [$inst getName]]} {
                set name [$inst getName]
                if {![dict exists $tried $name]} {
                    dict set tried $name 1
                    set sizes [lindex [dict get $kind $name] 0]
                    set at [lsearch -exact $sizes [[$inst getMaster] getName]]
                    set nearby [lrange $sizes [expr {max(0, $at - 2)}] [expr {$at + 2}]]
                    set moved [clock_spread_size $inst $nearby]
                }
                set inst [clock_driver $inst]
            }
            if {$moved} break
        }
        if {!$moved} break
        incr moves
    }
    incr resized $moves
    puts "FLOW-INFO clk spread after: $moves chain moves, register spread/SRAM offset [clock_spread_text $state]"
    return $resized
}
