source flow/settings.tcl
source flow/load.tcl
source flow/density.tcl
set_thread_count $threads

read_db $flow_dir/4_place.odb
read_scenes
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
# One tree for each clock port. The macros' clk0 and clk1 are sinks of the clk tree like the
# registers and the clock gates, so all three are balanced together.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
# The clock nets get no wider rules: the column channels have no tracks to spare for them.
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none]
set tree_hook [flow_input CTS_HOOK ""]
if {$tree_hook ne ""} { source $tree_hook }
clock_tree_synthesis {*}$tree_options
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean clock arrival once the tree stands, so both modes are read again.
set ::clock_tree_built 1
# Ports without loads read as unconstrained endpoints once the budgets name a reference pin, so
# the endpoints are judged before the tree only.
foreach {mode file} $mode_constraints { read_constraints $file $mode }
if {![check_setup -verbose -no_clock -loops -generated_clocks]} { stage_fail "the constraints leave registers untimed" }
report_scenes 5_tree

# REPAIR
# Slew and load with a margin, so that the longer routed wires need few buffers after global
# routing, when they can only go where the rows are free. Setup at the slow corner, then hold
# in both modes at both corners with a margin for what routing and extraction change.
estimate_parasitics -placement
# The scan enable and reset trees were kept whole through placement. Their leaves are sized now,
# with the rest, to the slew limit.
foreach pattern {scan_en_buffer_* reset_buffer_*} {
    unset_dont_touch [get_cells -quiet $pattern]
    unset_dont_touch [get_nets -quiet ${pattern}_net]
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
check_legal
estimate_parasitics -placement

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
write_db $flow_dir/5_cts.odb
