source flow/settings.tcl
source flow/load.tcl
source flow/density.tcl

set design_file [flow_input CHECK_INPUT $flow_dir/4_gpl.odb]
if {[file extension $design_file] eq ".def"} {
    read_lefs
    read_def $design_file
} else {
    read_db $design_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
    global failures
    puts [format "CHECK %-12s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    if {!$passed} { incr failures }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] ne $tap_master} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# UTILIZATION
# The scan stage records the netlist's area before placement adds buffers; a design read
# from DEF has no record, and its present cells are taken instead.
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set recorded [odb::dbDoubleProperty_find $block starting_utilization]
if {$recorded ne "NULL"} {
    set utilization [$recorded getValue]
    set source "at floorplan"
} else {
    set utilization [expr {$cell_area / $free_area}]
    set source "as placed"
}
# It is reported, not judged. Gating by use took the hold multiplexers out of the gated registers
# in release 1.3, so the cell area fell below the freeze's while the outline stays the frozen
# one (below), and nothing is added to fill it.
result utilization [expr {$utilization > 0.0 && $utilization < 1.0}] \
    [format "%.1f%% %s (cells, scan flops in, taps out, over %.0f um2 of core less macros), %.1f%% at freeze" \
         [expr {100 * $utilization}] $source $free_area [expr {100 * $freeze_utilization}]]

# OUTLINE
# The outline was fixed at RTL freeze and does not follow the floorplan's settings.
lassign $frozen_outline frozen_width frozen_height
set die_width_um [um [$die dx]]
set die_height_um [um [$die dy]]
result outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && abs($die_width_um - $frozen_width) < 0.001
                      && abs($die_height_um - $frozen_height) < 0.001}] \
    [format "die %.2f x %.2f um, frozen outline %.2f x %.2f um" $die_width_um $die_height_um $frozen_width $frozen_height]

# MACROS
set north {}
set south {}
set faults {}
set lowest [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set highest [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set street_y [um [expr {($lowest + $highest) / 2}]]
foreach inst $macros {
    set box [$inst getBBox]
    if {[um [$box yMin]] > $street_y} {
        lappend north $inst
        if {[$inst getOrient] ne "MX"} { lappend faults "[$inst getName] is [$inst getOrient] in the north row" }
    } else {
        lappend south $inst
        if {[$inst getOrient] ne "R0"} { lappend faults "[$inst getName] is [$inst getOrient] in the south row" }
    }
}
if {[llength $north] != $macro_columns || [llength $south] != $macro_columns} {
    lappend faults "[llength $north] macros in the north row and [llength $south] in the south row"
}
result orientation [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults "; "] : "north row MX, south row R0, $macro_columns columns"}]

# CHANNELS
proc by_x {a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }
set faults {}
set widths {}
foreach row [list $north $south] name {north south} {
    set row [lsort -command by_x $row]
    set west [$core xMin]
    foreach inst $row {
        set box [$inst getBBox]
        set gap [um [expr {[$box xMin] - $west}]]
        lappend widths $gap
        if {$gap < $channel_min_east} { lappend faults "[format %.1f $gap] um west of [$inst getName]" }
        set west [$box xMax]
    }
    set east_gap [um [expr {[$core xMax] - $west}]]
    lappend widths $east_gap
    if {$east_gap < $channel_min_east} { lappend faults "[format %.1f $east_gap] um east of column [expr {$macro_columns - 1}] in the $name row" }
}
set street_low [tcl::mathfunc::max {*}[lmap inst $south { [$inst getBBox] yMax }]]
set street_high [tcl::mathfunc::min {*}[lmap inst $north { [$inst getBBox] yMin }]]
set street [um [expr {$street_high - $street_low}]]
if {$street < $street_min || $street > $street_max} { lappend faults "street [format %.1f $street] um" }
set south_channel [um [expr {[tcl::mathfunc::min {*}[lmap inst $south { [$inst getBBox] yMin }]] - [$core yMin]}]]
if {$south_channel > 0 && $south_channel < $tap_row_min} {
    lappend faults "south channel [format %.1f $south_channel] um gets no taps"
}
result channels [expr {![llength $faults]}] [format "%s; widths west to east %s um, street %.1f um, south channel %.1f um" \
    [expr {[llength $faults] ? [join $faults "; "] : "ok"}] \
    [join [lmap width [lrange $widths 0 $macro_columns] {format %.1f $width}] " "] $street $south_channel]

# KEEP-OUTS
# Every macro has a halo, and no placement row reaches into a macro or its halo.
set faults {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set keepout [$inst getHalo]
    if {$keepout eq "NULL" || min([$keepout xMin], [$keepout yMin], [$keepout xMax], [$keepout yMax]) < $halo} {
        lappend faults "[$inst getName] has no halo of $macro_halo um"
    }
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] &&
            [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
            lappend faults "row [$row getName] enters the keep-out of [$inst getName]"
            break
        }
    }
}
result keepouts [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "halos of $macro_halo um on [llength $macros] macros, rows clear"}]

# PINS
# Stream ports on the north edge, detection_* in the west half and track_* in the east half,
# bit 0 at the west end. All other signal ports on the west edge.
set faults {}
set stream_x [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend faults "$name has no pin"
        continue
    }
    set pin_box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$pin_box getTechLayer] getName]
    if {$layer ni $pin_layers} { lappend faults "$name on $layer" }
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$pin_box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$pin_box yMin] == [$die yMin]} {
        set edge south
    } else {
        set edge east
    }
    if {[regexp {^(detection|track)_} $name -> stream]} {
        set half [expr {$x < [$die xMax] / 2 ? "west" : "east"}]
        set wanted [expr {$stream eq "detection" ? "west" : "east"}]
        if {$edge ne "north" || $half ne $wanted} { lappend faults "$name on the $edge edge, $half half" }
        if {[regexp {^(\w+_data)\[([0-9]+)\]$} $name -> bus bit]} { dict lappend stream_x $bus [list $bit $x] }
    } elseif {$edge ne "west"} {
        lappend faults "$name on the $edge edge"
    }
}
dict for {bus bits} $stream_x {
    set order [lmap item [lsort -integer -index 1 $bits] {lindex $item 0}]
    if {$order ne [lsort -integer $order]} { lappend faults "$bus bits do not rise from west to east" }
    if {[lindex $order 0] != 0} { lappend faults "$bus starts with bit [lindex $order 0] at its west end" }
}
result pins [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "streams north with bit 0 west, others west, none east or south"}]

# LAYERS
# Signals on met1 to met4 and met5 for the supply alone, in the settings, the database and
# the wiring present.
set faults {}
if {$signal_layers ne "met1-met4"} { lappend faults "signal layers $signal_layers" }
if {$supply_layer ne "met5"} { lappend faults "supply layer $supply_layer" }
set top_layer [[ord::get_db_tech] findLayer met4]
set max_layer [$block getMaxRoutingLayer]
if {$recorded ne "NULL" && $max_layer != [$top_layer getRoutingLevel]} {
    lappend faults "database routes signals up to level $max_layer"
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        if {[$net getSigType] ni {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} { lappend faults "[$net getName] on met5" }
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                            $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            continue
        }
        if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
            lappend faults "[$net getName] on [$layer getName]"
            break
        }
    }
}
result layers [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "signals met1-met4, met5 supply only"}]

# SCAN CHAINS
# Each chain is traced back from its scan_out port through the SCD pins to a scan_in port,
# and each flop's clock is traced back to a clock port.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_port {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set faults {}
set chains {}
set chained 0
set chain_members [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set last ""
    set start ""
    for {set steps 0} {$steps < 1000000} {incr steps} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] { set start [$bterm getName] }
            break
        }
        set inst [$driver getInst]
        set scan_input [$inst findITerm SCD]
        if {$scan_input eq "NULL"} {
            set input [$inst findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set net [$input getNet]
            continue
        }
        if {$last eq ""} { set last [$inst getName] }
        dict set chain_members [$inst getName] $chain
        incr length
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        if {$clock ni $clocks} { lappend clocks $clock }
        set net [$scan_input getNet]
        if {$net eq "NULL"} break
    }
    if {$start ne "scan_in\[$chain\]"} { lappend faults "chain $chain does not start at scan_in\[$chain\]" }
    if {[llength $clocks] != 1} { lappend faults "chain $chain mixes clocks [join $clocks {, }]" }
    foreach pattern $sync_first_stages {
        if {$last ne "" && [string match $pattern $last]} { lappend faults "chain $chain ends on the first stage $last" }
    }
    # The first flop of a spare pair may become a synchronizer's first stage.
    if {[string match spare_*_flop_0 $last] && [$block findInst [string range $last 0 end-1]1] ne "NULL"} {
        lappend faults "chain $chain ends on the spare pair's first flop $last"
    }
    lappend chains [list $chain [lindex $clocks 0] $length]
    incr chained $length
}
set per_clock [dict create]
foreach item $chains { dict incr per_clock [lindex $item 1] }
if {$per_clock ne $scan_clocks} { lappend faults "chains per clock [dict get $per_clock] against $scan_clocks" }
if {$chained != $scan_flops} { lappend faults "$chained of $scan_flops scan flops on chains" }
result scan [expr {![llength $faults]}] [format "%s; %s" \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "ok"}] \
    [join [lmap item $chains {format "%d:%s:%d" {*}$item}] " "]]

# SPARES
# Every cluster holds the spare gates of the settings, one tie cell and one flop (two in the
# APB area), and the check prints the largest distance from a register to its nearest cluster.
set faults {}
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z_]+_?[0-9]*)_(tie|flop_[01]|[a-z0-9]+_[0-9]+)$} [$inst getName] -> cluster role]} continue
    dict lappend clusters $cluster $inst
}
set spare_area 0.0
set gate_count 0
set flop_count 0
set stubs 0
# The stub is special wiring until the routed stage turns it into the net's own wiring.
proc has_stub {net} {
    if {$net eq "NULL"} { return 0 }
    set via 0
    set metal 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                if {[$shape getTechVia] ne "NULL" && [string match L1M1_* [[$shape getTechVia] getName]]} { set via 1 }
            } elseif {[[$shape getTechLayer] getName] eq "met1"} {
                set metal 1
            }
        }
    }
    if {[$net getWire] ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_TECH_VIA && [string match L1M1_* [[$decoder getTechVia] getName]]} {
                set via 1
            } elseif {$opcode == $odb::dbWireDecoder_PATH && [[$decoder getLayer] getName] eq "met1"} {
                set metal 1
            }
        }
    }
    return [expr {$via && $metal}]
}
set expected_gates [lsort [lmap gate $spare_gates {string cat sky130_fd_sc_hd__ $gate}]]

# A metal-only change lists the spares it used, whose inputs are then no longer tied.
set used [dict create]
set used_file [flow_input SPARES_USED ""]
if {$used_file ne ""} {
    set channel [open $used_file r]
    foreach line [lrange [split [read $channel] "\n"] 1 end] {
        if {[llength $line]} { dict set used [lindex $line 0] 1 }
    }
    close $channel
}
set centres {}
dict for {cluster insts} $clusters {
    set gates {}
    set ties {}
    set flops {}
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
        lassign [$inst getLocation] ix iy
        set x [expr {$x + [um $ix]}]
        set y [expr {$y + [um $iy]}]
        if {$master eq "sky130_fd_sc_hd__$spare_flop"} {
            lappend flops $inst
        } elseif {$master eq "sky130_fd_sc_hd__$spare_tie"} {
            lappend ties $inst
        } else {
            lappend gates $inst
        }
    }
    lappend centres [list $cluster [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
    if {[lsort [lmap inst $gates {[$inst getMaster] getName}]] ne $expected_gates} { lappend faults "$cluster has other gates" }
    if {[llength $ties] != 1 || [llength $flops] ni {1 2}} {
        lappend faults "$cluster has [llength $ties] tie cells and [llength $flops] flops"
        continue
    }
    set tie [lindex $ties 0]
    set low [[$tie findITerm LO] getNet]
    set high [[$tie findITerm HI] getNet]
    if {![$tie isDoNotTouch]} { lappend faults "[$tie getName] is not dont_touch" }
    foreach inst $gates {
        incr gate_count
        if {![$inst isDoNotTouch]} { lappend faults "[$inst getName] is not dont_touch" }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal] && [$iterm getNet] ne $low && ![dict exists $used [$inst getName]]} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
            }
            if {[$iterm isOutputSignal]} {
                if {[has_stub [$iterm getNet]]} { incr stubs } else { lappend faults "[$inst getName] output has no access stub" }
            }
        }
    }
    foreach flop $flops {
        incr flop_count
        if {[$flop isDoNotTouch]} { lappend faults "[$flop getName] is dont_touch" }
        if {([[$flop findITerm D] getNet] ne $low || [[$flop findITerm RESET_B] getNet] ne $high) && ![dict exists $used [$flop getName]]} {
            lappend faults "[$flop getName] has D or RESET_B untied"
        }
        set clock [clock_port [[$flop findITerm CLK] getNet]]
        if {$clock ne ([llength $flops] == 2 ? "pclk" : "clk")} { lappend faults "[$flop getName] is clocked by '$clock'" }
        if {![dict exists $chain_members [$flop getName]]} { lappend faults "[$flop getName] is on no chain" }
    }
}
set revision 0
foreach inst [$block getInsts] {
    if {![string match $revision_tie_pattern [$inst getName]]} continue
    incr revision
    if {![$inst isDoNotTouch]} { lappend faults "[$inst getName] is not dont_touch" }
    foreach pin {HI LO} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { lappend faults "[$inst getName]/$pin has no net"; continue }
        if {[$net getITermCount] + [$net getBTermCount] > 1} continue
        if {[has_stub $net]} { incr stubs } else { lappend faults "[$inst getName]/$pin has no access stub" }
    }
}
if {$revision != 8} { lappend faults "$revision revision tie cells, not 8" }
if {![dict size $clusters]} { lappend faults "no spare cells" }

# Global placement may leave a register over a macro, where legalization cannot keep it: such a
# register is measured from the nearest point of the macro's halo edge, where it will land. On a
# legal placement (the routed check) none is moved.
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                           [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}
set over_macro 0
set farthest 0.0
set farthest_name ""
if {[llength $centres]} {
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
        if {[$inst findITerm Q] eq "NULL"} continue
        lassign [$inst getLocation] ix iy
        set ix [um $ix]
        set iy [um $iy]
        foreach keepout $keepouts {
            lassign $keepout kx1 ky1 kx2 ky2
            if {$ix <= $kx1 || $ix >= $kx2 || $iy <= $ky1 || $iy >= $ky2} continue
            set edges [lsort -real -index 0 [list [list [expr {$ix - $kx1}] $kx1 $iy] [list [expr {$kx2 - $ix}] $kx2 $iy] \
                                                  [list [expr {$iy - $ky1}] $ix $ky1] [list [expr {$ky2 - $iy}] $ix $ky2]]]
            lassign [lindex $edges 0] - ix iy
            incr over_macro
            break
        }
        set nearest 1e9
        foreach centre $centres {
            lassign $centre name cx cy
            set distance [expr {hypot($ix - $cx, $iy - $cy)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_name [$inst getName]
        }
    }
}
if {$farthest > $spare_reach_limit} {
    lappend faults [format "%s is %.0f um from its nearest cluster" $farthest_name $farthest]
}
result spares [expr {![llength $faults]}] [format "%s; %d clusters, %d gates, %d flops, %d stubs, %.0f um2, %d used; farthest register %.0f um from a cluster (%s), limit %.0f um; %d registers over a macro measured from its halo edge" \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "ok"}] [dict size $clusters] $gate_count $flop_count \
    $stubs $spare_area [dict size $used] $farthest $farthest_name $spare_reach_limit $over_macro]

# DENSITY
# The limit holds for the band and the west region as a whole, as the budget counts it; the map
# and the worst bin show where placement is locally denser. It holds before the clock tree, so a
# database with a built tree is not judged, and the line says so.
set tree_built 0
foreach inst [$block getInsts] {
    if {[string match "clkbuf_*" [$inst getName]]} { set tree_built 1; break }
}
if {$tree_built} {
    puts [format "CHECK %-12s %s  %s" density SKIP "not judged: the database has a clock tree, and the limit holds before it"]
} else {
set placed_band_bottom [um [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]]
set placed_west_region_east [um [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]]
set regions [density_map $block [file rootname $design_file]_check_density.txt $density_bin $density_limit \
    $placed_band_bottom $placed_west_region_east]
set faults {}
set figures {}
dict for {region values} $regions {
    lassign $values mean worst over count
    lappend figures [format "%s %.1f%% (worst bin %.1f%%, %d of %d bins above %.0f%%)" \
        $region [expr {100 * $mean}] [expr {100 * $worst}] $over $count [expr {100 * $density_limit}]]
    if {$mean > $density_limit} { lappend faults "$region above [expr {round(100 * $density_limit)}]%" }
}
result density [expr {![llength $faults]}] "[join [concat $faults $figures] {; }], $density_bin um bins"
}

if {$failures} {
    puts "CHECK floorplan: $failures checks failed"
    exit 1
}
puts "CHECK floorplan: all checks passed"
exit 0
