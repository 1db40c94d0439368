# Cell density over square bins of the core: standard-cell area (taps included) over the
# row area of the bin. A bin counts for the band or the west region when its centre lies there.
# Writes the map as rows of percentages, north row first, and returns per region
# {mean worst bins_over_limit bins}.
proc density_map {block map_file bin_um limit band_bottom_um west_region_east_um} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set bin [expr {round($bin_um * $dbu)}]
    set x0 [$core xMin]
    set y0 [$core yMin]
    set columns [expr {int(ceil([$core dx] / double($bin)))}]
    set rows [expr {int(ceil([$core dy] / double($bin)))}]

    set free [dict create]
    set used [dict create]
    foreach {dictionary boxes} [list free [row_boxes $block] used [cell_boxes $block]] {
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            for {set i [expr {max(0, ($bx1 - $x0) / $bin)}]} {$i < $columns && $x0 + $i * $bin < $bx2} {incr i} {
                for {set j [expr {max(0, ($by1 - $y0) / $bin)}]} {$j < $rows && $y0 + $j * $bin < $by2} {incr j} {
                    set dx [expr {min($bx2, $x0 + ($i + 1) * $bin) - max($bx1, $x0 + $i * $bin)}]
                    set dy [expr {min($by2, $y0 + ($j + 1) * $bin) - max($by1, $y0 + $j * $bin)}]
                    if {$dx > 0 && $dy > 0} { dict incr $dictionary $i,$j [expr {wide($dx) * $dy}] }
                }
            }
        }
    }

    set band_bottom [expr {$band_bottom_um * $dbu}]
    set west_region_east [expr {$west_region_east_um * $dbu}]
    set stats [dict create band {0 0 0.0 0 0} west {0 0 0.0 0 0}]
    set map [open $map_file w]
    puts $map "# density in percent, bins of $bin_um um, north row first; . is a bin without rows"
    for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
        set line {}
        for {set i 0} {$i < $columns} {incr i} {
            set area [expr {[dict exists $free $i,$j] ? [dict get $free $i,$j] : 0}]
            set cells [expr {[dict exists $used $i,$j] ? [dict get $used $i,$j] : 0}]
            # Bins with under a quarter of their area in rows are too small to judge.
            if {$area < 0.25 * $bin * $bin} {
                lappend line "  ."
                continue
            }
            set density [expr {double($cells) / $area}]
            lappend line [format %3.0f [expr {100 * $density}]]
            set cx [expr {$x0 + ($i + 0.5) * $bin}]
            set cy [expr {$y0 + ($j + 0.5) * $bin}]
            if {$cy >= $band_bottom} {
                set region band
            } elseif {$cx < $west_region_east} {
                set region west
            } else {
                continue
            }
            lassign [dict get $stats $region] row_area cell_area worst over count
            dict set stats $region [list [expr {$row_area + $area}] [expr {$cell_area + $cells}] \
                [expr {max($worst, $density)}] [expr {$over + ($density > $limit)}] [incr count]]
        }
        puts $map [join $line " "]
    }
    close $map

    set result [dict create]
    dict for {region values} $stats {
        lassign $values row_area cell_area worst over count
        set mean [expr {$row_area > 0 ? double($cell_area) / $row_area : 0.0}]
        dict set result $region [list $mean $worst $over $count]
    }
    return $result
}

proc row_boxes {block} {
    set boxes {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc cell_boxes {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}
