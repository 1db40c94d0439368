# SPARE CELLS
# Run in the scan stage after its first placement, on the variables of flow/3_scan.tcl.
# Clusters of spare gates, each with a scan flop and the tie cell that holds their inputs, are
# placed fixed at points that keep every register within reach of one, so that a metal-only
# change finds gates near any logic it touches. Gates and ties are dont_touch. The flops stay
# free, since the tree builder stops on a dont_touch flop, and join their clock's chains.

set tech [ord::get_db_tech]
set spare_dbu [$block getDbUnitsPerMicron]
proc to_dbu {value} { global spare_dbu; expr {round($value * $spare_dbu)} }
proc to_um {value} { global spare_dbu; expr {$value / double($spare_dbu)} }

# CLUSTER POINTS
# Each area gets the grid of fewest points whose cells keep every place within the reach,
# with the points at the middles of the cells.
proc grid_points {box reach} {
    lassign $box x1 y1 x2 y2
    set width [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]
    set best {}
    for {set rows 1} {$rows <= 20} {incr rows} {
        set half_y [expr {$height / (2.0 * $rows)}]
        if {$half_y >= $reach} continue
        set columns [expr {max(1, int(ceil($width / (2.0 * sqrt($reach ** 2 - $half_y ** 2)))))}]
        if {$best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
            set best [list $rows $columns]
        }
    }
    lassign $best rows columns
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x1 + ($column + 0.5) * $width / $columns}] \
                                 [expr {$y1 + ($row + 0.5) * $height / $rows}]]
        }
    }
    return $points
}

set street_bottom_um [expr {$macro_south_y + $macro_height}]
set spare_areas [list \
    band   [list $west_region_x2 $band_bottom $core_right $core_top] \
    west   [list $core_left $core_bottom $west_region_x2 $core_top] \
    street [list $west_region_x2 $street_bottom_um $core_right $macro_north_y] \
    south  [list $west_region_x2 $core_bottom $core_right $macro_south_y]]
set apb_box [list $core_left $core_bottom $west_region_x2 $west_split]

set clusters {}
foreach {area box} $spare_areas {
    set index 0
    foreach point [grid_points $box $spare_reach] {
        lappend clusters [list spare_${area}_$index {*}$point]
        incr index
    }
}

# The units that a late change most likely touches get a cluster at their centre as well.
foreach unit $spare_units {
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match "u_$unit.*" [$inst getName]]} continue
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
        incr count
    }
    if {!$count} { stage_fail "no cell of u_$unit for its spare cluster" }
    lappend clusters [list spare_$unit [to_um [expr {$x / $count}]] [to_um [expr {$y / $count}]]]
}

# Registers that the grids leave out of reach, in the channels between the macro columns for
# example, get a cluster at their own place.
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm Q] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    lassign [$inst getLocation] ix iy
    lappend registers [list [to_um $ix] [to_um $iy]]
}
for {set index 0} {$index < 50} {incr index} {
    set farthest {0.0 0.0 0.0}
    foreach register $registers {
        lassign $register rx ry
        set nearest 1e9
        foreach cluster $clusters {
            set distance [expr {hypot($rx - [lindex $cluster 1], $ry - [lindex $cluster 2])}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > [lindex $farthest 0]} { set farthest [list $nearest $rx $ry] }
    }
    if {[lindex $farthest 0] <= $spare_reach} break
    lappend clusters [list spare_fill_$index {*}[lrange $farthest 1 2]]
}

# ROWS
# Free stretches of each row, with the taps and every fixed cell taken out.
set row_list {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc is_free {y x1 x2} {
    global taken
    if {![dict exists $taken $y]} { return 1 }
    foreach span [dict get $taken $y] {
        lassign $span a b
        if {$x1 < $b && $a < $x2} { return 0 }
    }
    return 1
}

# Cells of one cluster go side by side into the nearest row that has room, from the point
# westwards by half their width, or else from the row's west end. A tie cell keeps a site
# free on each side (npc.2).
proc place_cells {insts x y} {
    if {[place_row $insts $x $y]} return

    # A narrow channel has no row long enough: the cluster takes two rows.
    set half [expr {[llength $insts] / 2}]
    if {$half > 0 && [place_row [lrange $insts 0 $half-1] $x $y] && [place_row [lrange $insts $half end] $x $y]} return
    stage_fail "no row near ($x, $y) has room for [llength $insts] spare cells"
}

proc place_row {insts x y} {
    global row_list taken site_width
    set site [to_dbu $site_width]
    set widths {}
    set total 0
    foreach inst $insts {
        set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $site : 0}]
        set width [[$inst getMaster] getWidth]
        lappend widths [list $width $pad]
        incr total [expr {$width + 2 * $pad}]
    }
    set target_x [to_dbu $x]
    set target_y [to_dbu $y]
    set order [lsort -real -index 0 [lmap row $row_list {
        lassign $row x1 y1 x2 y2
        list [expr {abs(($y1 + $y2) / 2.0 - $target_y) + ($target_x < $x1 || $target_x > $x2 ? 1e9 : 0)}] $row
    }]]
    set starts {}
    foreach item [lrange $order 0 5] {
        lassign [lindex $item 1] row_x1 row_y row_x2 row_y2 orient
        set centred [expr {$row_x1 + $site * max(0, ($target_x - $total / 2 - $row_x1) / $site)}]
        lappend starts [list $centred {*}[lindex $item 1]]
        lappend starts [list $row_x1 {*}[lindex $item 1]]
    }
    foreach start $starts {
        lassign $start cursor row_x1 row_y row_x2 row_y2 orient
        set spots {}
        foreach inst $insts size $widths {
            lassign $size width pad
            while {$cursor + $width + 2 * $pad <= $row_x2 && ![is_free $row_y $cursor [expr {$cursor + $width + 2 * $pad}]]} {
                incr cursor $site
            }
            if {$cursor + $width + 2 * $pad > $row_x2} break
            lappend spots [list $inst [expr {$cursor + $pad}] $width $pad]
            incr cursor [expr {$width + 2 * $pad}]
        }
        if {[llength $spots] != [llength $insts]} continue
        foreach spot $spots {
            lassign $spot inst spot_x width pad
            $inst setOrient $orient
            $inst setLocation $spot_x $row_y
            $inst setPlacementStatus FIRM
            dict lappend taken $row_y [list [expr {$spot_x - $pad}] [expr {$spot_x + $width + $pad}]]
        }
        return 1
    }
    return 0
}

# ACCESS STUBS
# Every pin of the kit's cells is on li1. An output that a later change may connect gets its
# li1-to-met1 via and a met1 stub now, as special wiring, so that such a change can start from
# met1 and leave li1 and mcon as they are. The via sits on a met1 track and, where the pin
# allows, on a met2 track, clear of the supply rails. Via and stub run across the met1
# tracks, because a stub along a track shuts in the input pins beside it.
proc pin_boxes {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getOrigin] origin_x origin_y
    set orient [$inst getOrient]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "li1"} continue
            set xs [list [$shape xMin] [$shape xMax]]
            set ys [list [$shape yMin] [$shape yMax]]
            switch $orient {
                R0    { set xs [lmap v $xs {expr {$origin_x + $v}}]; set ys [lmap v $ys {expr {$origin_y + $v}}] }
                MX    { set xs [lmap v $xs {expr {$origin_x + $v}}]; set ys [lmap v $ys {expr {$origin_y - $v}}] }
                MY    { set xs [lmap v $xs {expr {$origin_x - $v}}]; set ys [lmap v $ys {expr {$origin_y + $v}}] }
                R180  { set xs [lmap v $xs {expr {$origin_x - $v}}]; set ys [lmap v $ys {expr {$origin_y - $v}}] }
                default { stage_fail "[$inst getName] has orientation $orient" }
            }
            lappend boxes [list {*}[lsort -integer $xs] {*}[lsort -integer $ys]]
        }
    }
    return $boxes
}

proc access_point {iterm} {
    set row_y [[[$iterm getInst] getBBox] yMin]
    set half_cut [to_dbu 0.085]
    set low [expr {$row_y + [to_dbu 0.70]}]
    set high [expr {$row_y + [to_dbu 2.02]}]
    set best {}
    foreach box [pin_boxes $iterm] {
        lassign $box x1 x2 y1 y2
        set centre_x [expr {($x1 + $x2) / 2}]
        set centre_y [expr {($y1 + $y2) / 2}]
        for {set y [expr {$row_y + [to_dbu 0.17]}]} {$y < $row_y + [to_dbu 2.72]} {incr y [to_dbu 0.34]} {
            if {$y < $low || $y > $high || $y - $half_cut < $y1 || $y + $half_cut > $y2} continue
            set candidates [list $centre_x]
            set track [expr {[to_dbu 0.23] + [to_dbu 0.46] * round(($centre_x - [to_dbu 0.23]) / double([to_dbu 0.46]))}]
            foreach x [list [expr {$track - [to_dbu 0.46]}] $track [expr {$track + [to_dbu 0.46]}]] {
                if {$x - $half_cut >= $x1 && $x + $half_cut <= $x2} { set candidates [linsert $candidates 0 $x] }
            }
            set x [lindex $candidates 0]
            if {$x - $half_cut < $x1 || $x + $half_cut > $x2} continue
            set cost [expr {abs($y - $centre_y) + ($x == $centre_x && [llength $candidates] == 1 ? [to_dbu 1.0] : 0)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y] }
        }
    }
    if {$best eq ""} { stage_fail "no access point on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    return [lrange $best 1 2]
}

proc access_stub {iterm net_name} {
    global block access_via met1
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $iterm connect $net
    }
    $net setDoNotTouch 1
    draw_stub $net {*}[access_point $iterm]
}

# CLUSTERS
set clock_nets [dict create]
foreach port {clk pclk} { dict set clock_nets $port [[$block findBTerm $port] getNet] }
set spare_flops {}
set spare_pairs [dict create]
set spare_area 0.0
set spare_count 0
foreach cluster $clusters {
    lassign $cluster name x y
    lassign $apb_box ax1 ay1 ax2 ay2
    set clock [expr {$x >= $ax1 && $x <= $ax2 && $y >= $ay1 && $y <= $ay2 ? "pclk" : "clk"}]
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$spare_tie] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set gates {}
    set index 0
    foreach gate $spare_gates {
        set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$gate] ${name}_[lindex [split $gate _] 0]_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        lappend gates $inst
        incr index
    }

    # A pclk cluster has two flops side by side, so that a synchronizer can be made of them.
    set flops {}
    for {set index 0} {$index < ($clock eq "pclk" ? 2 : 1)} {incr index} {
        set flop [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$spare_flop] ${name}_flop_$index]
        [$flop findITerm D] connect $low
        [$flop findITerm RESET_B] connect $high
        [$flop findITerm SCE] connect $scan_enable
        [$flop findITerm CLK] connect [dict get $clock_nets $clock]
        lappend flops $flop
    }
    if {[llength $flops] == 2} { dict set spare_pairs [[lindex $flops 0] getName] [[lindex $flops 1] getName] }

    place_cells [concat $gates [list $tie] $flops] $x $y
    foreach gate $gates {
        foreach iterm [$gate getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
                access_stub $iterm "[$gate getName]_[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach inst [concat $gates [list $tie]] { $inst setDoNotTouch 1 }
    foreach net [list $low $high] { $net setDoNotTouch 1 }
    lappend spare_flops {*}$flops
    foreach inst [concat $gates [list $tie] $flops] {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        incr spare_count
    }
}
lappend scan_flops {*}$spare_flops

# REVISION TIES
# The eight tie cells of the revision field are fixed beside the APB registers, and each
# output that drives nothing gets its access stub, so that metal alone can swap them.
set revision_ties {}
foreach name [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match $revision_tie_pattern [$inst getName]]} continue
    $inst getName
}]] {
    lappend revision_ties [$block findInst $name]
}
if {[llength $revision_ties] != 8} { stage_fail "[llength $revision_ties] revision tie cells, not 8" }
set apb_centre [lrange [lsearch -inline -index 0 $clusters spare_apb_registers] 1 2]
place_cells $revision_ties [lindex $apb_centre 0] [expr {[lindex $apb_centre 1] + 2 * $row_height}]
foreach inst $revision_ties {
    foreach pin {HI LO} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] == 1} {
            access_stub $iterm "[$inst getName]_$pin"
        } else {
            $net setDoNotTouch 1
        }
    }
    $inst setDoNotTouch 1
}

# STARTING UTILIZATION
# The spares count in the starting utilization, as the floorplan target states it.
set recorded_area [[odb::dbDoubleProperty_find $block starting_cell_area] getValue]
set utilization [expr {($recorded_area + $spare_area) / ($recorded_area / $utilization)}]
[odb::dbDoubleProperty_find $block starting_cell_area] setValue [expr {$recorded_area + $spare_area}]
[odb::dbDoubleProperty_find $block starting_utilization] setValue $utilization
puts [format "FLOW-INFO %d spare clusters, %d spare cells of %.0f um2 (%d flops); starting utilization %.1f%% (%.0f um2)" \
          [llength $clusters] $spare_count $spare_area [llength $spare_flops] [expr {100 * $utilization}] \
          [expr {$recorded_area + $spare_area}]]
