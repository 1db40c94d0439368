source flow/settings.tcl
source flow/load.tcl
source flow/density.tcl
source flow/clock_balance.tcl
set_thread_count $threads

read_db $flow_dir/4_place.odb
read_scenes $repair_corners
check_constraints
set_wire_values
set block [ord::get_db_block]

# SCAN ENABLE TREE
# The scan stage builds it and marks it dont_touch; the port must still drive only its top level.
set scan_enable [[$block findBTerm $scan_en_port] getNet]
if {[$scan_enable getITermCount] > $scan_top_fanout} {
    stage_fail "$scan_en_port drives [$scan_enable getITermCount] pins, so its buffer tree is missing"
}

# CLOCK TREES
# The clk tree is built in fixed levels from the floorplan (floorplan note, Clock tree): an
# inverter beside the port drives a hub inverter for each macro column on a spine along the
# band, one for the west region and one for the street, and each hub drives its taps. Below
# every clock gate, or a group buffer over ungated registers, an inverter drives the leaf
# inverters, through sub-branch buffers where a gate has more leaves than one branch takes.
# Such wide gates hang on their hub directly, so that every register is six cells from the port,
# seven behind the spine buffer of the eastern hubs.
# pclk is left to the tree builder.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc clock_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# Band, west region, street and south channel, as the scan stage parts them.
proc clock_part {point} {
    global macro_north_y macro_south_y macro_height macro_west dbu
    lassign $point x y
    if {$y >= ($macro_north_y + $macro_height) * $dbu} { return band }
    if {$x < $macro_west * $dbu} { return west }
    if {$y >= ($macro_south_y + $macro_height) * $dbu} { return street }
    return south
}

proc clock_span {members} {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Splits {x y iterm} members at the median of the longer side until each group has at most
# fanout members within span microns.
proc clock_groups {members fanout span} {
    global dbu
    lassign [clock_span $members] width height
    if {[llength $members] <= $fanout && max($width, $height) <= $span * $dbu} { return [list $members] }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clock_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
                [clock_groups [lrange $sorted $half end] $fanout $span]]
}

# A spot over a macro moves to the nearest of its loads.
proc clock_spot {centre points} {
    global macro_boxes
    lassign $centre x y
    foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
        set best $centre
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
    return $centre
}

# A driver for the loads, at the given spot or at their centre. Returns its input.
proc clock_driver {name master loads {spot ""}} {
    set block [ord::get_db_block]
    set points [lmap iterm $loads {clock_point $iterm}]
    if {$spot eq ""} { set spot [clock_spot [clock_centre $points] $points] }
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [clock_output $driver] connect $net
    $driver setLocation {*}$spot
    $driver setPlacementStatus PLACED
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return [$driver findITerm A]
}

# One level of drivers over groups of loads, formed within each part of the floorplan.
proc clock_level {prefix master loads fanout span} {
    set parts [dict create]
    foreach iterm $loads {
        set point [clock_point $iterm]
        dict lappend parts [clock_part $point] [list {*}$point $iterm]
    }
    set inputs {}
    dict for {part members} $parts {
        foreach group [clock_groups $members $fanout $span] {
            lappend inputs [clock_driver ${prefix}_[llength $inputs] $master [lmap member $group {lindex $member 2}]]
        }
    }
    return $inputs
}

set clock_gate_masters [dict create]
proc is_clock_gate {inst} {
    global clock_gate_masters
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_gate_masters $master]} {
        dict set clock_gate_masters $master [get_property [lindex [get_lib_cells */$master] 0] is_clock_gate]
    }
    return [dict get $clock_gate_masters $master]
}

# CLK BRANCHES
set clock_net [[$block findBTerm clk] getNet]
set gate_inputs {}
set registers {}
foreach iterm [$clock_net getITerms] {
    if {[is_clock_gate [$iterm getInst]]} {
        lappend gate_inputs $iterm
    } else {
        lappend registers $iterm
    }
}
set group_inputs [clock_level clk_group $clock_group_cell $registers $clock_group_fanout $clock_group_span]
set branch 0
set wide_inputs {}
foreach input [concat $gate_inputs $group_inputs] {
    set output [clock_output [$input getInst]]
    set net [$output getNet]
    set sinks [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
    set loads [clock_level clk_leaf_$branch $clock_leaf_cell $sinks $clock_leaf_fanout $clock_leaf_span]
    if {[llength $loads] > $clock_branch_fanout} {
        set loads [clock_level clk_sub_$branch $clock_sub_cell $loads $clock_branch_fanout Inf]
        lappend wide_inputs $input
    }
    [clock_driver clk_branch_$branch $clock_branch_cell $loads [clock_point $output]] connect $net
    incr branch
}

# CLK TRUNK
# Taps are formed within each part. A hub takes the taps of its macro column in the band, of the
# west region, or of the street and south channel, whose hub stands at the street's west end.
set taps {}
foreach part {band west street south} {
    set loads [lmap iterm [concat $gate_inputs $group_inputs] {
        expr {[clock_part [clock_point $iterm]] eq $part && $iterm ni $wide_inputs ? $iterm : [continue]}
    }]
    lappend taps {*}[clock_level clk_tap_$part $clock_tap_cell $loads $clock_tap_fanout Inf]
}
set hubs [dict create]
foreach load [concat $taps $wide_inputs] {
    set point [clock_point $load]
    set part [clock_part $point]
    set column [expr {int(floor(([lindex $point 0] / double($dbu) - $macro_west + $column_channel / 2) / $macro_column_pitch))}]
    set column [expr {max(0, min($macro_columns - 1, $column))}]
    dict lappend hubs [expr {$part in {west street} ? $part : $part eq "south" ? "street" : "column_$column"}] $load
}
set spine_y [expr {round(($band_bottom + $ring_bottom) / 2 * $dbu)}]
set street_y [expr {round(($macro_south_y + $macro_height + $macro_north_y) / 2 * $dbu)}]
set hub_inputs {}
dict for {hub loads} $hubs {
    switch -glob $hub {
        west { set spot "" }
        street { set spot [list [expr {round($west_region_x2 * $dbu)}] $street_y] }
        default {
            set column [string range $hub 7 end]
            set spot [list [expr {round(($macro_west + $column * $macro_column_pitch + $macro_width / 2) * $dbu)}] $spine_y]
        }
    }
    lappend hub_inputs [clock_driver clk_hub_$hub $clock_hub_cell $loads $spot]
}
# One net from the root to every hub spans 2.6 mm, and its far hubs saw 1.09 ns of slew routed
# against the 1.0 ns limit. The hubs of the eastern columns hang on a spine buffer instead.
set near_inputs {}
set far_inputs {}
foreach input $hub_inputs {
    if {[lindex [clock_point $input] 0] > $clock_spine_split * $dbu} {
        lappend far_inputs $input
    } else {
        lappend near_inputs $input
    }
}
if {[llength $far_inputs]} {
    set spine_x [expr {round(($clock_spine_split - $macro_column_pitch / 2) * $dbu)}]
    lappend near_inputs [clock_driver clk_spine $clock_spine_cell $far_inputs [list $spine_x $spine_y]]
}
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set spot [list [expr {[$box xMax] + 2 * $dbu}] [expr {([$box yMin] + [$box yMax]) / 2}]]
set root [clock_driver clk_root $clock_root_cell $near_inputs $spot]
$root connect $clock_net
set tree [lmap inst [$block getInsts] {expr {[regexp {^clk_(root|spine|hub|tap|group|branch|sub|leaf)_?} [$inst getName]] ? [$inst getName] : [continue]}}]
puts "FLOW-INFO clk tree: [llength $tree] cells, [llength $gate_inputs] gates, [llength $group_inputs] groups of\
    ungated registers, [llength $wide_inputs] wide branches, [dict size $hubs] hubs, [llength $taps] taps"

# PCLK TREE
# The clk root is lifted off its port while the tree builder runs, so that it finds no clk sinks.
$root disconnect
# The clock nets get no wider rules: the column channels have no tracks to spare for them.
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none]
set tree_hook [flow_input CTS_HOOK ""]
if {$tree_hook ne ""} { source $tree_hook }
clock_tree_synthesis {*}$tree_options
$root connect $clock_net
detailed_placement

# Port budgets count from the mean clock arrival once the tree stands, so both modes are read again.
# The balance below needs this too: run before it, its arrivals were up to 0.2 ns off those that a
# new session reads from the same database.
set ::clock_tree_built 1
# Ports without loads read as unconstrained endpoints once the budgets name a reference pin, so
# the endpoints are judged before the tree only.
foreach {mode file} $mode_constraints { read_constraints $file $mode }
if {![check_setup -verbose -no_clock -loops -generated_clocks]} { stage_fail "the constraints leave registers untimed" }

# CLK BALANCE
# From the hubs down, each cell takes the size of its list that brings the mean arrival at the
# leaves below it nearest the target, as long as no leaf ends later than the target and the
# level's tolerance (or later than it did) and its output slew stays within the limit. The
# target is the arrival that a share of the leaves reach in the tree as built.
estimate_parasitics -placement
set leaf_cells [clock_cells clk_leaf_*]
set arrivals [lsort -real [lmap leaf $leaf_cells {clock_arrival [$leaf getName]/Y}]]
set target [lindex $arrivals [expr {int(ceil($clock_balance_share * [llength $arrivals])) - 1}]]
puts [format "FLOW-INFO clk leaves at %.3f to %.3f ns, target %.3f ns" [lindex $arrivals 0] [lindex $arrivals end] $target]
set gate_cells [lmap iterm [concat $gate_inputs $group_inputs] {$iterm getInst}]
set passes [list \
    hub [lmap iterm $hub_inputs {$iterm getInst}] [list $clock_hub_sizes] $clock_tree_slew \
    tap [clock_cells clk_tap_*] [list $clock_tap_sizes] $clock_tree_slew \
    gate $gate_cells [list $clock_gate_sizes $clock_group_sizes] $clock_tree_slew \
    branch [clock_cells clk_branch_*] [list $clock_branch_sizes] $clock_tree_slew \
    sub [clock_cells clk_sub_*] [list $clock_sub_sizes] $clock_tree_slew \
    leaf $leaf_cells [list $clock_leaf_sizes] $clock_leaf_slew]
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    foreach {level cells sizes slew} $passes {
        clock_balance $cells $sizes $target [dict get $clock_balance_tolerances $level] $slew
    }
}
detailed_placement
estimate_parasitics -placement
report_scenes 5_tree

# Repair keeps to the balanced tree and its gates.
set clock_cells [concat $tree [lmap inst $gate_cells {$inst getName}]]
set clock_nets [lmap name $tree {string cat $name _net}]
set_dont_touch $clock_cells
set_dont_touch $clock_nets

# REPAIR
# Slew and load with a margin, so that the longer routed wires need few buffers after global
# routing, when they can only go where the rows are free. Setup, then hold in both modes at
# every corner with a margin for what routing and extraction change.
estimate_parasitics -placement
# The scan enable tree was kept whole through placement. Its leaves are sized now, with the
# rest, to the slew limit. The reset trees stay whole in every stage that follows: freed here,
# repair buffered their nets ahead of the clears against crosstalk and then sized their buffers
# down for area where recovery had slack, which took the core tree's farthest clear from 4.8 to
# 8.3 ns at ss on placement estimates, through twice as many cells (floorplan note, Reset trees).
unset_dont_touch [get_cells -quiet scan_en_buffer_*]
unset_dont_touch [get_nets -quiet scan_en_buffer_*_net]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
check_legal
estimate_parasitics -placement
foreach {scene_name} {func_slow} {
    set reset_path [lindex [find_timing_paths -scenes [get_scenes $scene_name] -from [get_pins -quiet u_core_reset.stage2_q*/CLK] \
        -to [all_registers -async_pins] -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$reset_path eq ""} { stage_fail "no path from the core reset synchronizer in $scene_name" }
    puts [format "FLOW-RESET %s core reset from u_core_reset.stage2_q: %.3f ns to %s, slack %.3f ns" $scene_name \
        [get_property $reset_path arrival] [get_full_name [get_property $reset_path endpoint]] [get_property $reset_path slack]]
}

# REPORTS
report_scenes 5_cts
report_clock_skew -digits 3
report_clock_latency -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 > $flow_dir/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    > $flow_dir/5_cts_hold.rpt
report_design_area
set regions [density_map $block $flow_dir/5_cts_density.txt $density_bin $density_limit $band_bottom $west_region_east]
dict for {region values} $regions {
    lassign $values mean worst over count
    puts [format "FLOW-DENSITY 5_cts %s mean %.1f%% worst bin %.1f%%" $region [expr {100 * $mean}] [expr {100 * $worst}]]
}

check_supply_pins
unset_dont_touch $clock_cells
unset_dont_touch $clock_nets
write_db $flow_dir/5_cts.odb
