# PERIOD
# The configuration gives the shift clock's period as SHIFT_PERIOD (50 ns, 20 MHz, in both speed
# grades). Every port keeps 40% of it outside the block, and the bounds of one period follow it.
if {[info exists ::SHIFT_PERIOD]} {
    set shift_period $::SHIFT_PERIOD
} elseif {[info exists ::env(SHIFT_PERIOD)]} {
    set shift_period $::env(SHIFT_PERIOD)
} else {
    error "SHIFT_PERIOD is not set: the mode's configuration gives the shift clock's period"
}
set shift_port_budget [expr {0.4 * $shift_period}]

# CLOCKS
# The tester shifts every chain at the shift period on both clock ports.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow sources this file again once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: scan flops take their scan input, clock gates are held open by their test enable and
# the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# Every port gets 40% of the shift period outside the block, counted from the mean clock
# arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Detection and track streams
set core_in [get_ports {detection_valid detection_data[*] track_ready}]
set core_out [get_ports {detection_ready track_valid track_data[*]}]
set_input_delay {*}$core_clock -max $shift_port_budget $core_in
set_input_delay {*}$core_clock -min 0.0 $core_in
set_output_delay {*}$core_clock -max $shift_port_budget $core_out
set_output_delay {*}$core_clock -min 0.0 $core_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max $shift_port_budget $apb_in
set_input_delay {*}$apb_clock -min 0.0 $apb_in
set_output_delay {*}$apb_clock -max $shift_port_budget $apb_out
set_output_delay {*}$apb_clock -min 0.0 $apb_out

# Scan chains 0 to 6 run on clk and chain 7 on pclk.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $shift_port_budget $core_scan
set_input_delay {*}$core_clock -min 0.0 $core_scan
set_output_delay {*}$core_clock -max $shift_port_budget $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max $shift_port_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max $shift_port_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# In test mode each reset pin drives the clears of its whole domain directly. The pin is held
# inactive while the chains shift, so it is bounded to one shift period and has no removal check.
set_input_delay {*}$core_clock -max $shift_port_budget [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$apb_clock -max $shift_port_budget [get_ports presetn]
set_input_delay {*}$apb_clock -min 0.0 [get_ports presetn]
set_max_delay -ignore_clock_latency $shift_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSING
# No chain mixes the two clocks, and the functional paths between them are bounded to one shift
# period as in functional mode. The tester may skew the two clock pins, so hold is not checked.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# SLEW LIMIT
# The kit's 0.04 ns limit on the SRAM's address and mask pins is below what any cell gives and is
# left out of the flow's copy of its Liberty. Those pins are held to this design limit instead.
set_max_transition 1.0 [current_design]
