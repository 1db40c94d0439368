source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_scenes
set_wire_values
set block [ord::get_db_block]

# WHAT IS LEFT
# The routed block is timed on extracted wires at both corners, as sign-off times it.
extract_scenes $flow_dir/8_eco_before
proc worst_slack {side} {
    set worst Inf
    foreach scene [get_scenes] {
        set path [lindex [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        if {$path ne ""} { set worst [expr {min($worst, [get_property $path slack])}] }
    }
    return $worst
}
proc limit_violations {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    return [regexp -all -line {\(VIOLATED\)} $text]
}
set setup [worst_slack max]
set hold [worst_slack min]
set limits [limit_violations]
set antennas [check_antennas]
puts [format "FLOW-ECO before: setup %.3f ns, hold %.3f ns, %d limit violations, %d antenna nets" $setup $hold $limits $antennas]

if {$setup < 0 || $hold < 0 || $limits || $antennas} {
    # ROUND
    # Fillers come out, the repairs run on the extracted wires, and only the nets whose pins
    # changed or moved are routed again.
    remove_fillers
    set unchanged [dict create]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set unchanged [$inst getName] [list [[$inst getMaster] getName] $x $y]
    }
    global_route -start_incremental
    set design_options {}
    set eco_hook [flow_input ECO_HOOK ""]
    if {$eco_hook ne ""} { source $eco_hook }
    if {$limits} { repair_design {*}$design_options }
    if {$setup < 0} { repair_timing -setup -skip_pin_swap }
    if {$hold < 0} { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share }
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    set touched 0
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        set name [$inst getName]
        if {[dict exists $unchanged $name] && [dict get $unchanged $name] eq [list [[$inst getMaster] getName] $x $y]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    global_route -end_incremental
    puts "FLOW-ECO $touched nets routed again"

    repair_antennas $diode_master -ratio_margin $antenna_margin
        detailed_placement
    detailed_route -output_drc $flow_dir/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
    set markers [detailed_route_num_drvs]
    if {$markers > 0} { stage_fail "the ECO route leaves $markers markers" }
    filler_placement $filler_masters
    check_supply_pins
    if {[catch {check_placement -verbose} message]} { stage_fail "the placement is not legal: $message" }
} else {
    puts "FLOW-ECO nothing to repair"
}

# VIEWS
write_db $flow_dir/8_eco.odb
write_def $flow_dir/8_eco.def
write_verilog -remove_cells $physical_masters $flow_dir/8_eco.v

# AFTER
extract_scenes $flow_dir/8_eco
report_scenes 8_eco
puts [format "FLOW-ECO after: setup %.3f ns, hold %.3f ns, %d limit violations, %d antenna nets" \
          [worst_slack max] [worst_slack min] [limit_violations] [check_antennas]]
