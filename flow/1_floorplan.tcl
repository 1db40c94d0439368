source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

# DESIGN
read_lefs
read_libs
read_verilog $netlist
link_design $design
read_constraints
check_constraints

# OUTLINE
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
# Column p holds the bank of PE p. The bank's first macro (tracks 0 to 15) goes to the north
# row, mirrored, and the second to the south row, so both read ports face the street.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend macros $inst }
}
if {[llength $macros] != 2 * $macro_columns} {
    stage_fail "found [llength $macros] $macro_master instances, expected [expr {2 * $macro_columns}]"
}

proc macro_slot {name} {
    set numbers [regexp -all -inline {[0-9]+} $name]
    if {[regexp -nocase {north} $name]} {
        return [list [lindex $numbers 0] 0]
    } elseif {[regexp -nocase {south} $name]} {
        return [list [lindex $numbers 0] 1]
    }
    return [lrange $numbers end-1 end]
}

set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set taken {}
foreach inst $macros {
    lassign [macro_slot [$inst getName]] column row
    if {$column eq "" || $row eq "" || $column >= $macro_columns || $row > 1 || [dict exists $taken $column,$row]} {
        stage_fail "cannot tell the column and row of [$inst getName]"
    }
    dict set taken $column,$row [$inst getName]
    set x [expr {$macro_west + $column * $macro_column_pitch}]
    if {$row == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $macro_north_y] -orientation MX -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $macro_south_y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Macro legality: inside the core, on the manufacturing grid, apart, flush with the core
# edge or far enough from it for a tapped row, and top edges 0.8 um above a multiple of
# 6.9 um, which routed where other offsets overflowed.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stage_fail "$name lies outside the core"
    }
    foreach coordinate [list [$box xMin] [$box yMin]] {
        if {$coordinate % $grid} { stage_fail "$name is off the manufacturing grid" }
    }
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                     [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap > 0 && $gap < $tap_row_min * $dbu} {
            stage_fail "$name leaves [expr {$gap / double($dbu)}] um to the core edge, too little for a tap"
        }
    }
    set offset [expr {fmod([$box yMax] / double($dbu), 6.9)}]
    if {abs($offset - 0.8) > 0.05} {
        stage_fail "$name has its top edge [format %.2f $offset] um above the 6.9 um grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            stage_fail "$name overlaps [$other getName]"
        }
    }
}

# UNIT REGIONS
set groups {}
foreach unit $unit_regions {
    lassign $unit name type pattern boxes
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    }
    lappend groups [list $pattern [odb::dbGroup_create $region $name]]
}
foreach inst [$block getInsts] {
    foreach item $groups {
        lassign $item pattern group
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            break
        }
    }
}

# Synthesis merges the bank select into the PE, so both rows' read data would cross the north
# row of macros. The cells that take the bank's transport registers stay out of the PE regions
# and are placed in the street, from where only the selected word goes up the channel.
set street_cells 0
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || ![string match pe_* [$group getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
        }
        if {[regexp $street_driver_pattern $driver]} {
            $group removeInst $inst
            incr street_cells
            break
        }
    }
}
puts "FLOW-INFO $street_cells cells of the bank select kept in the street"

foreach item $groups {
    lassign $item pattern group
    set count [llength [$group getInsts]]
    if {!$count} { stage_fail "no cell matches the region [$group getName]" }
    puts "FLOW-INFO region [$group getName]: $count cells"
}

# PINS
source flow/pins.tcl
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        stage_fail "port [$bterm getName] has no pin"
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$pin_box yMin] < [$die yMin] || [$pin_box yMax] > [$die yMax] || [$pin_box xMin] < [$die xMin] || [$pin_box xMax] > [$die xMax]} {
        stage_fail "the pin of port [$bterm getName] lies outside the die"
    }
}

write_db $flow_dir/1_floorplan.odb
