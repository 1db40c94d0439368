source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

read_db $flow_dir/6_route.odb
set block [ord::get_db_block]

# FILL
# Filler cells carry only rails and wells, so they go in after detailed routing without
# touching a wire.
filler_placement $filler_masters
check_supply_pins
check_legal

# VIEWS
# Database and DEF first: extraction drops the router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells $physical_masters $flow_dir/6_final.v

# ROUTED TIMING
set ::clock_tree_built 1
read_scenes $repair_corners
set_wire_values
extract_scenes $flow_dir/6_final
report_scenes 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $flow_dir/6_final_limits.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 > $flow_dir/6_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    > $flow_dir/6_final_hold.rpt
report_design_area
