# CLK BALANCE
# Sizing procedures shared by the tree stage, on estimated wires, and the ECO stage, on extracted ones.
proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene func_slow -digits 4 $pin }
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] ||
        [regexp {\(clk \^\) r -+:-+ f (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    stage_fail "no clk arrival at $pin"
}

proc clock_leaves {inst} {
    if {[string match clk_leaf_* [$inst getName]]} { return [list $inst] }
    # Antenna diodes on the routed nets drive nothing.
    set output [clock_output $inst]
    if {$output eq ""} { return {} }
    set leaves {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend leaves {*}[clock_leaves [$iterm getInst]] }
    }
    return $leaves
}

# Mean and latest arrival at the outputs of the leaves.
proc clock_leaf_arrivals {leaves} {
    set ends [lmap leaf $leaves {clock_arrival [$leaf getName]/Y}]
    return [list [expr {[tcl::mathop::+ {*}$ends] / [llength $ends]}] [tcl::mathfunc::max {*}$ends]]
}

proc clock_slew {inst} {
    return [get_property [get_pins [$inst getName]/[[[clock_output $inst] getMTerm] getName]] slew_max]
}

proc clock_balance {insts size_lists target tolerance slew_limit} {
    set db [ord::get_db]
    set before {}
    set after {}
    set resized 0
    foreach inst $insts {
        set leaves [clock_leaves $inst]
        lassign [clock_leaf_arrivals $leaves] mean latest
        lappend before $mean
        set bound [expr {max($target + $tolerance, $latest)}]
        set best [[$inst getMaster] getName]
        set best_mean $mean
        set sizes [lindex [lmap list $size_lists {expr {$best in $list ? $list : [continue]}}] 0]
        if {abs($mean - $target) > $tolerance} {
            foreach size $sizes {
                if {$size eq [[$inst getMaster] getName]} continue
                $inst swapMaster [$db findMaster $size]
                lassign [clock_leaf_arrivals $leaves] next next_latest
                if {abs($next - $target) < abs($best_mean - $target) && $next_latest <= $bound &&
                    [clock_slew $inst] <= $slew_limit} {
                    set best $size
                    set best_mean $next
                }
            }
            if {$best ne [[$inst getMaster] getName]} { $inst swapMaster [$db findMaster $best] }
            if {$best_mean != $mean} { incr resized }
        }
        lappend after $best_mean
    }
    puts [format "FLOW-INFO clk balance of %d cells from %s: %.3f to %.3f ns, %d resized, then %.3f to %.3f ns" \
        [llength $insts] [[lindex $insts 0] getName] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
        $resized [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
}

proc clock_cells {pattern} {
    lmap inst [[ord::get_db_block] getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}
}

# The levels of a built clk tree, from the hubs down, each with its size lists and slew limit.
proc clock_balance_passes {hub_sizes tap_sizes} {
    global clock_gate_sizes clock_group_sizes clock_branch_sizes clock_sub_sizes clock_leaf_sizes \
        clock_tree_slew clock_leaf_slew
    set gates [clock_cells clk_group_*]
    foreach branch [concat [clock_cells clk_branch_*] [clock_cells clk_sub_*]] {
        set input [lindex [lmap iterm [$branch getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
                lappend gates [$iterm getInst]
            }
        }
    }
    return [list \
        hub [clock_cells clk_hub_*] [list $hub_sizes] $clock_tree_slew \
        tap [clock_cells clk_tap_*] [list $tap_sizes] $clock_tree_slew \
        gate [lsort -unique $gates] [list $clock_gate_sizes $clock_group_sizes] $clock_tree_slew \
        branch [clock_cells clk_branch_*] [list $clock_branch_sizes] $clock_tree_slew \
        sub [clock_cells clk_sub_*] [list $clock_sub_sizes] $clock_tree_slew \
        leaf [clock_cells clk_leaf_*] [list $clock_leaf_sizes] $clock_leaf_slew]
}
