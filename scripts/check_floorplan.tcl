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
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% %s (cells, scan flops in, taps out, over %.0f um2 of core less macros), target %.0f%% within %.1f points" \
         [expr {100 * $utilization}] $source $free_area [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]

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
