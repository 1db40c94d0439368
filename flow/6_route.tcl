source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

read_db $flow_dir/5_cts.odb
set ::clock_tree_built 1
read_scenes $repair_corners
set_wire_values
set block [ord::get_db_block]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The first route may end with a little overflow, and the route after repair is judged. Some
# gcells over by a track or two are left to detailed routing, which must end without a marker.
proc route_overflow {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report r]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    return $count
}
set congestion_report $flow_dir/6_congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $congestion_report
puts "FLOW-ROUTE first global route: [route_overflow $congestion_report] congested gcells"
if {[flow_input STOP_AFTER ""] eq "grt"} {
    write_db $flow_dir/6_grt.odb
    exit 0
}

# REPAIR ON GLOBAL ROUTES
# The estimates are taken on a route without capacity limits. The congested route leads nets far
# round full gcells where the detailed router does not follow (1,111 um routed globally for
# 200 um in detail on 1.3's worst path), and repair then chased misses that routing never had.
global_route -infinite_cap -allow_congestion
estimate_parasitics -global_routing
report_scenes 6_grt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 > $flow_dir/6_grt_paths.rpt
# Slew and load are left to the ECO stage on extracted wires: on global routes repair_design
# buffered thousands of nets that missed their limits by picoseconds, and its buffers, kept
# out of the regions, overfilled the column channels.
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# The repaired placement is routed afresh: an incremental route of the changed nets alone
# left far more overflow. The last route is the congested one, whose guides detailed routing takes.
global_route -infinite_cap -allow_congestion
estimate_parasitics -global_routing
report_scenes 6_grt_repair
file delete -force $congestion_report
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $congestion_report
set overflow [route_overflow $congestion_report]
puts "FLOW-ROUTE global route after repair: $overflow congested gcells"
if {$overflow > $route_overflow_limit} { stage_fail "global routing leaves $overflow congested gcells" }

# ANTENNAS
# The SRAM inputs carry antenna gate area in the run-time LEF, so nets into them are repaired too.
global_route -start_incremental
repair_antennas $diode_master -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_legal
check_supply_pins

# DETAILED ROUTE
# A second pass keeps the sound wires and routes again around the markers that are left.
detailed_route -output_drc $flow_dir/6_route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
    puts "FLOW-ROUTE first detailed route leaves $markers markers"
    write_db $flow_dir/6_route_markers.odb
    detailed_route -output_drc $flow_dir/6_route_drc.rpt -droute_end_iter 64 -verbose 1
    set markers [detailed_route_num_drvs]
}
set antennas [check_antennas -report_file $flow_dir/6_route_antenna.rpt]
puts "FLOW-ROUTE detailed markers $markers antenna nets $antennas"
if {$markers > 0} { stage_fail "detailed routing leaves $markers markers" }

# Database first: extraction drops the router's patches.
write_db $flow_dir/6_route.odb
extract_scenes $flow_dir/6_route
report_scenes 6_route
