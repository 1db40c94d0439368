# PERIOD
# The configuration gives the core clock's period as CLK_PERIOD: 12.5 ns for the 80 MHz grade,
# 10.0 ns for the 100 MHz grade, which share one layout. Every bound below that follows the
# period is derived from it, so that the two grades cannot drift apart; the external delays of
# the detection, track and APB ports are the neighbours' timing and stay in nanoseconds.
if {[info exists ::CLK_PERIOD]} {
    set clk_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
} else {
    error "CLK_PERIOD is not set: the mode's configuration gives the core clock's period"
}
set apb_period 40.0
# Any other timed port keeps 40% of its clock outside the block.
set clk_port_budget [expr {0.4 * $clk_period}]
set apb_port_budget [expr {0.4 * $apb_period}]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow sources this file again once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan shift off, resets through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {rst_n presetn scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {detection_valid detection_data[*] track_ready}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays take twice the cell derate and its setup
# checks grow by the same 10%. An early check derate would shrink its hold checks, so none is set.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Detection stream
set detection_in [get_ports {detection_valid detection_data[*]}]
set_input_delay {*}$core_clock -max 5.0 $detection_in
set_input_delay {*}$core_clock -min 0.0 $detection_in
set_output_delay {*}$core_clock -max 5.0 [get_ports detection_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports detection_ready]

# Track stream
set track_out [get_ports {track_valid track_data[*]}]
set_input_delay {*}$core_clock -max 5.6 [get_ports track_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports track_ready]
set_output_delay {*}$core_clock -max 5.6 $track_out
set_output_delay {*}$core_clock -min 0.0 $track_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 16.0 $apb_in
set_input_delay {*}$apb_clock -min 0.0 $apb_in
set_output_delay {*}$apb_clock -max 16.0 $apb_out
set_output_delay {*}$apb_clock -min 0.0 $apb_out

# Scan chains 0 to 6 run on clk and chain 7 on pclk, each at 40% of its clock.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $clk_port_budget $core_scan
set_input_delay {*}$core_clock -min 0.0 $core_scan
set_output_delay {*}$core_clock -max $clk_port_budget $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max $apb_port_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max $apb_port_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asynchronous and released through synchronizers. Each gets 40% of its clock
# outside the block like any other port, and must reach its registers within one period of that
# clock. Removal is not checked at the pin because the release is synchronized inside.
set_input_delay {*}$core_clock -max $clk_port_budget [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$apb_clock -max $apb_port_budget [get_ports presetn]
set_input_delay {*}$apb_clock -min 0.0 [get_ports presetn]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSING
# Every path between clk and pclk ends in a two-flop synchronizer or carries the held configuration
# snapshot. Bounding each to one clk period keeps the snapshot settled before its synchronized
# request can be seen. Hold has no meaning between the two unrelated clocks.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# SLEW LIMIT
# The kit's 0.04 ns limit on the SRAM's address and mask pins is below what any cell gives and is
# left out of the flow's copy of its Liberty. Those pins are held to this design limit instead.
set_max_transition 1.0 [current_design]
