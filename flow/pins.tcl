# Pin plan. Both streams leave on the north edge with bit 0 at the west end of each, under
# the neighbour's pins. Clocks, resets, scan and APB enter on the west edge. The east and
# south edges carry no pins.

proc bus_bits {name width} {
    if {$width == 1} { return [list $name] }
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# Start of a row of pins on the nearest track of its layer, so no pin is moved on placing.
proc on_track {layer_name value axis} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set dbu [$block getDbUnitsPerMicron]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set index [expr {round(($value * $dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

proc place_row_north {ports x_start pitch} {
    global north_pin_layer die_height
    set x [on_track $north_pin_layer $x_start x]
    foreach port $ports {
        place_pin -pin_name $port -layer $north_pin_layer -pin_size {0.14 0.8} \
            -location [list $x [expr {$die_height - 0.4}]]
        set x [expr {$x + $pitch}]
    }
}

proc place_column_west {ports y_start pitch} {
    global west_pin_layer
    set y [on_track $west_pin_layer $y_start y]
    foreach port $ports {
        place_pin -pin_name $port -layer $west_pin_layer -pin_size {0.8 0.3} -location [list 0.4 $y]
        set y [expr {$y - $pitch}]
    }
}

# NORTH EDGE
set detection_pins [concat [bus_bits detection_data 128] detection_valid detection_ready]
set track_pins [concat [bus_bits track_data 128] track_valid track_ready]
place_row_north $detection_pins 20.0 $stream_pin_pitch
set track_start [expr {$die_width - 20.0 - ([llength $track_pins] - 1) * $stream_pin_pitch}]
place_row_north $track_pins $track_start $stream_pin_pitch

# WEST EDGE
# Core clock and reset level with the band, test pins below them, APB beside the APB side
# of the west region.
set clock_y [expr {($band_bottom + $core_top) / 2 + 20.0}]
place_column_west {clk rst_n} $clock_y $west_pin_pitch
place_column_west [concat test_mode scan_en [bus_bits scan_in 8] [bus_bits scan_out 8]] \
    [expr {$clock_y - 40.0}] $west_pin_pitch
set apb_pins [concat pclk presetn apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 12] \
                  [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32] apb_pready apb_pslverr]
place_column_west $apb_pins [expr {$west_split - 20.0}] $west_pin_pitch
