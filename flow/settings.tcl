# INPUTS
proc flow_input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set design dulcimer_imm
set flow_dir [flow_input FLOW_DIR build/flow]
set tech_dir [flow_input TECH_DIR build/tech]
set netlist [flow_input NETLIST build/synth/$design.v]
set sdc_file [flow_input SDC constraints/func.sdc]
source $tech_dir/tech.tcl

set threads 8
set corner slow

# FLOORPLAN
# Outline and channel widths are derived in the floorplan note.
set die_width 2320.0
set die_height 1160.0
set core_left 4.6
set core_bottom 5.44
set core_rows 422
set core_sites 5023
set site unithd
set row_height 2.72
set site_width 0.46

set macro_master sky130_sram_1kbyte_1rw1r_32x256_8
set macro_width 479.78
set macro_height 397.5
set macro_columns 4
set macro_west 246.1                ;# west edge of column 0
set macro_column_pitch 519.8        ;# macro width plus one channel
set macro_south_y 38.0              ;# south row, R0
set macro_north_y 493.4             ;# north row, MX
set macro_halo 2.0
set channel_min_east 20.0
set tap_row_min 14.0
set utilization_target 0.46
set street_min 50.0
set street_max 70.0

# Logic regions, from the macro rows: band above the north row, strip west of column 0.
set band_bottom [expr {$macro_north_y + $macro_height}]
set strip_east $macro_west

set pin_layers {met2 met3 met4}
set north_pin_layer met2
set west_pin_layer met3
set stream_pin_pitch 2.76
set west_pin_pitch 5.44

# GRID
set power_net VDD
set ground_net VSS
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.14
set strap4_offset 13.57
set strap5_width 3.2
set strap5_pitch 27.2
set strap5_offset 13.6
set supply_pin_length 4.0
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# ROUTING LAYERS
set signal_layers met1-met4
set clock_layers met3-met4
set supply_layer met5
set wire_layer_signal met2
set wire_layer_clock met3

# SCAN
# Chains per clock port, and the synchronizer first stages that no chain may end on.
set scan_clocks {clk 7 pclk 1}
set scan_en_port scan_en
set scan_buffer sky130_fd_sc_hd__buf_4
set scan_out_buffer sky130_fd_sc_hd__buf_2
set scan_leaf_fanout 40
set scan_top_fanout 12
set scan_stripe_width 60.0
set sync_first_stages {*stage1_q*}

# PLACEMENT
set place_density 0.52
set density_limit 0.56
set density_bin 50.0
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
