source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_scenes
set_wire_values
set block [ord::get_db_block]

# WHAT IS LEFT
# The routed block is timed on extracted wires at both corners, as sign-off times it.
extract_scenes $flow_dir/8_eco_before
proc worst_slack {side} {
    set worst Inf
    foreach scene [get_scenes] {
        set path [lindex [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        if {$path ne ""} { set worst [expr {min($worst, [get_property $path slack])}] }
    }
    return $worst
}

# Case analysis holds the scan enable and test mode constant in each mode, and the timer then
# gives their trees no slew. Their nets switch in some mode, so limits are checked and repaired
# with the pins free.
proc free_mode_pins {} {
    global mode_constraints mode_pins
    foreach {mode file} $mode_constraints {
        set_mode $mode
        unset_case_analysis [get_ports $mode_pins]
    }
}
proc hold_mode_pins {} {
    global mode_pin_values mode_pins
    foreach {mode value} $mode_pin_values {
        set_mode $mode
        set_case_analysis $value [get_ports $mode_pins]
    }
}
proc limit_violations {} {
    free_mode_pins
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    hold_mode_pins
    return [regexp -all -line {\(VIOLATED\)} $text]
}
set modes [llength [get_modes]]
set setup [worst_slack max]
set hold [worst_slack min]
set limits [limit_violations]
set antennas [check_antennas]
if {[llength [get_modes]] != $modes} { stage_fail "the mode pins made a new mode" }
puts [format "FLOW-ECO before: setup %.3f ns, hold %.3f ns, %d limit violations, %d antenna nets" $setup $hold $limits $antennas]

# HOOK
set design_options [list -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin]
set eco_hook [flow_input ECO_HOOK ""]
if {$eco_hook ne ""} { source $eco_hook }

# The slowest edge at the register pins of a clk leaf.
proc clock_leaf_edge {leaf} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [[[clock_output $leaf] getNet] getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# The next faster size in the first list that holds the cell's master, or none.
proc clock_faster_size {inst size_lists} {
    set master [[$inst getMaster] getName]
    foreach sizes $size_lists {
        set at [lsearch -exact $sizes $master]
        if {$at > 0} { return [lindex $sizes [expr {$at - 1}]] }
        if {$at == 0} { return "" }
    }
    return ""
}

# The clk tree cell that drives a cell's clock input, or none above the tree's own cells.
proc clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] ni {A CLK}} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { return [$other getInst] }
        }
    }
    return ""
}

# CLK BALANCE ON EXTRACTED WIRES
# The levelled clk tree is balanced on estimates, and routing moved whole branches against them
# (the street's groups and bank gates 0.3 ns early, some lane register gates 0.35 ns late). Its
# cells are sized again on the extracted wires toward the median leaf, since a late branch is
# already at its fastest sizes, and the hubs and taps may take slower cells than at the tree
# stage. The rounds below legalize the resized cells and route their nets again.
source flow/clock_balance.tcl
source flow/clock_corners.tcl
set clock_resized 0
set balance_passes [clock_balance_passes $eco_clock_hub_sizes $eco_clock_tap_sizes]
set leaf_cells [dict get $balance_passes leaf]
if {[llength $leaf_cells]} {
    set masters [dict create]
    foreach {level cells sizes slew} $balance_passes {
        foreach inst $cells { dict set masters [$inst getName] [[$inst getMaster] getName] }
    }
    set targets {}
    foreach corner $eco_clock_corners {
        set arrivals [lsort -real [lmap leaf $leaf_cells {clock_corner_arrival [$leaf getName]/Y func_$corner}]]
        set target [lindex $arrivals [expr {int(ceil($eco_clock_share * [llength $arrivals])) - 1}]]
        dict set targets func_$corner $target
        puts [format "FLOW-ECO clk leaves at %.3f to %.3f ns routed at %s, target %.3f ns" \
                  [lindex $arrivals 0] [lindex $arrivals end] $corner $target]
    }
    foreach {level cells sizes slew} $balance_passes {
        clock_corner_balance $cells $sizes $targets [dict get $clock_balance_tolerances $level] $slew
    }

    # LEAF EDGES
    # The balance slows early branches with smaller drivers, and the leaves under the slowest of
    # them pass slow edges on to their registers. Such a leaf takes a faster size, and once it has
    # the fastest of its list, the cell that drives it takes one, then that cell's driver.
    set size_lists {}
    foreach {level cells sizes slew} $balance_passes { lappend size_lists {*}$sizes }
    set leaf_over 0
    set leaf_left {}
    foreach leaf $leaf_cells {
        if {[clock_leaf_edge $leaf] <= $eco_clock_leaf_slew} continue
        incr leaf_over
        for {set step 0} {$step < $eco_clock_leaf_steps && [clock_leaf_edge $leaf] > $eco_clock_leaf_slew} {incr step} {
            set cell $leaf
            set size [clock_faster_size $cell $size_lists]
            for {set up 0} {$size eq "" && $up < 2} {incr up} {
                set cell [clock_driver $cell]
                if {$cell eq ""} break
                if {![dict exists $masters [$cell getName]]} {
                    dict set masters [$cell getName] [[$cell getMaster] getName]
                }
                set size [clock_faster_size $cell $size_lists]
            }
            if {$size eq ""} break
            $cell swapMaster [[ord::get_db] findMaster $size]
        }
        if {[clock_leaf_edge $leaf] > $eco_clock_leaf_slew} { lappend leaf_left [$leaf getName] }
    }
    puts [format "FLOW-ECO clk leaf edges: %d leaves over %.3f ns at ss, %d left over (%s)" \
              $leaf_over $eco_clock_leaf_slew [llength $leaf_left] [join [lrange $leaf_left 0 9]]]

    # SLEW AT EVERY CORNER
    # A cell above the leaves whose output edge is over the tree's bound at any corner takes a
    # faster size. Sized at both slow corners, the first 1.5 layout kept 14 leaf inputs over the
    # 1.0 ns limit at ss_n40C_1v60 (up to 1.055 ns), behind branches that the balance had slowed.
    set slow_edges 0
    foreach {level cells sizes slew} $balance_passes {
        if {$level eq "leaf"} continue
        foreach inst $cells {
            if {[clock_slew $inst] <= $slew} continue
            incr slow_edges
            if {![dict exists $masters [$inst getName]]} { dict set masters [$inst getName] [[$inst getMaster] getName] }
            while {[clock_slew $inst] > $slew} {
                set size [clock_faster_size $inst $sizes]
                if {$size eq ""} break
                $inst swapMaster [[ord::get_db] findMaster $size]
            }
        }
    }
    puts "FLOW-ECO clk edges: $slow_edges cells over their bound at some corner"
    dict for {name master} $masters {
        if {[[[$block findInst $name] getMaster] getName] ne $master} { incr clock_resized }
    }
    puts "FLOW-ECO clk balance: $clock_resized cells resized"
}

# CLOCK TREES
# Where the hook gives a step that evens out the routed clock trees, it runs first, and the
# rounds below repair what it leaves. The clock report judges the result. The access stubs of
# the spares become their nets' own wiring before it, since the step legalizes what it moves and
# the legality check reads special metal over a cell as a blocked layer.
set stubs_settled 0
# The step retunes the tree builder's trees only, so it is left out once the levelled clk tree
# has been sized here: its round on that tree was taken back every time, and it would route the
# resized cells before they are legalized.
if {[info procs even_clock_trees] ne "" && !$clock_resized} {
    set stubs_settled [settle_stubs]
    remove_fillers
    even_clock_trees
    set markers [detailed_route_num_drvs]
    if {$markers > 0} { stage_fail "the clock trees' route leaves $markers markers" }
    filler_placement $filler_masters
    check_supply_pins
    check_legal
    extract_scenes $flow_dir/8_eco_tree
    set setup [worst_slack max]
    set hold [worst_slack min]
    set limits [limit_violations]
    set antennas [check_antennas]
    puts [format "FLOW-ECO clock trees: setup %.3f ns, hold %.3f ns, %d limit violations, %d antenna nets" \
              $setup $hold $limits $antennas]
}

# DETAILED ROUTE
# Returns the markers left. A second pass keeps the sound wires and routes again around the
# markers, as the routing stage does. The markers that outlast it sit where setup repair has
# sized up a tight cluster of cells (on the release 1.5.2 netlist, 30 x 20 um of the mixing
# unit's adders, where the second round left 15 markers and rerouting their nets alone still
# 16 to 21 after 64 iterations): the pins there are too close for the tracks. The cells within
# eco_marker_reach of a marker get eco_marker_padding sites each side and are legalised again,
# the nets of every cell that moved and of the markers lose their wires and take a new global
# route, and a further pass routes them. That repeats with twice the reach while markers stay.
set eco_marker_reach 3.0           ;# um around a marker
set eco_marker_padding 2          ;# sites each side
set eco_marker_spreads 2          ;# times, the reach doubling
proc route_clean {report} {
    global eco_marker_reach eco_marker_padding eco_marker_spreads
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set markers [detailed_route_num_drvs]
    if {$markers == 0} { return 0 }
    puts "FLOW-ECO detailed route leaves $markers markers, routed again"
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set markers [detailed_route_num_drvs]
    set reach $eco_marker_reach
    for {set spread 1} {$markers > 0 && $spread <= $eco_marker_spreads} {incr spread} {
        set channel [open $report r]
        set text [read $channel]
        close $channel
        set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} $text]]
        set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
        if {[llength $boxes] == 0} { stage_fail "the route's marker report $report gives no box for $markers markers" }
        set areas {}
        foreach {all x0 y0 x1 y1} $boxes {
            lappend areas [list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
                               [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]]
        }
        set padded {}
        set unchanged [dict create]
        foreach inst [$block getInsts] {
            lassign [$inst getLocation] x y
            dict set unchanged [$inst getName] [list $x $y]
            if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
            set box [$inst getBBox]
            foreach area $areas {
                lassign $area ax0 ay0 ax1 ay1
                if {[$box xMax] > $ax0 && [$box xMin] < $ax1 && [$box yMax] > $ay0 && [$box yMin] < $ay1} {
                    lappend padded [$inst getName]
                    break
                }
            }
        }
        global_route -start_incremental
        set_placement_padding -instances [get_cells $padded] -left $eco_marker_padding -right $eco_marker_padding
        detailed_placement
        set nets [dict create]
        foreach name $names { dict set nets [string range $name 4 end] 1 }
        set moved 0
        foreach inst [$block getInsts] {
            if {[dict get $unchanged [$inst getName]] eq [$inst getLocation]} continue
            incr moved
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL"} { dict set nets [$net getName] 1 }
            }
        }
        set cleared 0
        foreach name [dict keys $nets] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        global_route -end_incremental
        puts "FLOW-ECO $markers markers left: [llength $padded] cells within $reach um padded, $moved moved, $cleared nets routed anew"
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
        set markers [detailed_route_num_drvs]
        set reach [expr {2 * $reach}]
    }
    return $markers
}

# ROUNDS
# Fillers come out, the repairs run on the extracted wires, and only the nets whose pins
# changed or moved are routed again. Slew and load are repaired with a margin, since the
# sign-off extraction gives the vias their resistance and reads a little slower. Hold is
# repaired up to a small margin for the same reason. Once setup repair gains nothing, a
# failing setup alone starts no further round.
set previous_setup -Inf
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set setup_open [expr {$setup < 0 && $setup - $previous_setup >= $eco_setup_gain}]
    if {!($setup_open || $hold < $eco_hold_margin || $limits || $antennas || $clock_resized)} break
    set previous_setup $setup
    set clock_resized 0

    remove_fillers
    set unchanged [dict create]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set unchanged [$inst getName] [list [[$inst getMaster] getName] $x $y]
    }
    global_route -start_incremental
    if {$limits} {
        free_mode_pins
        # The reset trees stay whole here too. Opened to this repair on a routed block, their
        # nets ahead of the clears took buffers against crosstalk and a recovery path at
        # ss_n40C_1v60 fell from +2.784 to -1.877 ns; routed, their worst slew is 0.707 ns there.
        repair_design {*}$design_options
        hold_mode_pins
    }
    if {$setup < 0} { repair_timing -setup -skip_pin_swap }
    if {$hold < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_share
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    set touched 0
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        set name [$inst getName]
        if {[dict exists $unchanged $name] && [dict get $unchanged $name] eq [list [[$inst getMaster] getName] $x $y]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    global_route -end_incremental
    puts "FLOW-ECO round $round: $touched nets routed again"

    repair_antennas $diode_master -ratio_margin $antenna_margin
    detailed_placement
    set markers [route_clean $flow_dir/8_eco_drc.rpt]
    if {$markers > 0} { stage_fail "the ECO route leaves $markers markers" }
    filler_placement $filler_masters
    check_supply_pins
    check_legal

    extract_scenes $flow_dir/8_eco_round$round
    set setup [worst_slack max]
    set hold [worst_slack min]
    set limits [limit_violations]
    set antennas [check_antennas]
    puts [format "FLOW-ECO round %d: setup %.3f ns, hold %.3f ns, %d limit violations, %d antenna nets" \
              $round $setup $hold $limits $antennas]
}

# SPARE STUBS
# The router is done with the block, so the access stubs that the clock step left special
# become their nets' own wiring too.
incr stubs_settled [settle_stubs]
puts "FLOW-ECO $stubs_settled access stubs settled as wiring"

# VIEWS
write_db $flow_dir/8_eco.odb
write_def $flow_dir/8_eco.def
write_verilog -remove_cells $physical_masters $flow_dir/8_eco.v

# AFTER
extract_scenes $flow_dir/8_eco
report_scenes 8_eco
puts [format "FLOW-ECO after: setup %.3f ns, hold %.3f ns, %d limit violations, %d antenna nets" \
          [worst_slack max] [worst_slack min] [limit_violations] [check_antennas]]
