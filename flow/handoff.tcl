source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

set handoff_dir [flow_input HANDOFF_DIR build/handoff]
set view [flow_input HANDOFF_VIEW lef]
read_db $flow_dir/8_eco.odb

# ABSTRACT
if {$view eq "lef"} {
    write_abstract_lef $handoff_dir/$design.lef
    exit 0
}

# TIMING MODEL AND PARASITICS
# One corner in the session, so the model gets that corner's clock-to-output alone.
if {$view ni $corners} { stage_fail "no corner $view" }
set corner $view
read_liberty $cell_lib($corner)
foreach name $memories { read_liberty $memory_lib($name,$corner) }
set ::clock_tree_built 1
read_constraints
set_wire_values
extract_parasitics -ext_model_file $extraction_rules($corner)
write_spef $handoff_dir/${design}_$corner.spef
read_spef $handoff_dir/${design}_$corner.spef
report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
