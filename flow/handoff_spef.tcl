source flow/settings.tcl
source flow/load.tcl

# HAND-OFF PARASITICS
# The parent times the block on these files, so they are extracted as sign-off extracts: by
# OpenROAD's own extraction from the routed DEF, with the kit's rules for the corner and the
# technology LEF's cut resistances. The layout tool's extraction of the same block read signal
# nets about 12% heavier and clock nets up to 16% lighter (median over 89,241 nets, release 1.4's
# first layout), which put func setup at ss 0.26 ns below sign-off's. One RC corner a session:
# max, nom or min, each read by the sign-off corners of that RC (flow/settings.tcl, corner_rc;
# the typical corner takes nom).
set handoff_dir [flow_input HANDOFF_DIR build/handoff]
set rc [flow_input HANDOFF_RC ""]
if {$rc ni {max nom min} || ![info exists extraction_rules($rc)]} { stage_fail "no RC corner '$rc'" }
set layout [flow_input HANDOFF_DEF $flow_dir/8_eco.def]
set output [flow_input HANDOFF_SPEF $handoff_dir/${design}_$rc.spef]

read_lefs
read_def $layout
set block [ord::get_db_block]
if {[$block getName] ne $design} { stage_fail "$layout holds [$block getName], not $design" }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules($rc)
write_spef $output.new
if {![file size $output.new]} { stage_fail "no parasitics written" }
file rename -force $output.new $output
puts "FLOW-INFO wrote $output from $layout with $extraction_rules($rc)"
