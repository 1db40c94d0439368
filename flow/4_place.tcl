source flow/settings.tcl
source flow/load.tcl
source flow/density.tcl
set_thread_count $threads

read_db $flow_dir/3_scan.odb
read_scenes $setup_corners
check_constraints
set_wire_values
set block [ord::get_db_block]

# CHANNEL BLOCKAGES
# The channels beside the columns are kept for wires. Soft blockages keep the placer's
# spreading out of them, and repair may still put buffers there.
set macro_top [expr {$macro_north_y + $macro_height}]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_right [expr {[$core xMax] / double($dbu)}]
for {set column 0} {$column < $macro_columns} {incr column} {
    set east [expr {$macro_west + $column * $macro_column_pitch + $macro_width + $macro_halo}]
    set west_next [expr {$column + 1 < $macro_columns ? $macro_west + ($column + 1) * $macro_column_pitch - $macro_halo : $core_right}]
    create_blockage -region [list $east $macro_south_y $west_next $macro_top] -soft
}

# WEST SIDE OF THE STRIP MOUTH
# The shared units' corner meets the ring strip in the top rows, and its horizontal tracks
# ran one over in up to six gcells there with the spares in. A soft blockage on the west side
# alone keeps the corner's own cells back and leaves the strip's cells where the timing wants
# them. The blockage of release 1.1 spanned both sides, and the placer then moved the shared
# units and repair gave up the sizes of the mixing unit's and lane 0's paths.
create_blockage -region [list [expr {$west_region_x2 - $mouth_west_width}] [expr {$core_top - $mouth_depth}] \
                             $west_region_x2 $core_top] -soft

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# RESET PORT LOADS
# The reset port's budget counts from the mean clock arrival, which the clock gates put later.
# Timing-driven placement leaves buffers of its own on the port's net, placed among the loads
# they drive. The port's cone is followed through buffers and inverters to the first other
# cells (the synchronizers and the test-mode multiplexers), and all of it is moved beside the
# pin before legalization, so that the bound from the pin is spent beside it.
foreach port $reset_ports {
    set bterm [$block findBTerm $port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set spot_x [expr {[$core xMin] + round($reset_load_offset * $dbu)}]
    set spot_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nets [list [$bterm getNet]]
    set moved {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst getName] in $moved} continue
            $inst setLocation $spot_x $spot_y
            lappend moved [$inst getName]
            if {[regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    # The synchronizer's own output buffers follow it. Synthesis for the cold corner put a
    # buffer on its output that also feeds the APB side, the placer left that buffer there, and
    # repair strung 13 slew buffers between the synchronizer and the test-mode multiplexer beside
    # the pin (4.0 ns of the reset tree's 10.3 ns at ss).
    set nets {}
    foreach name $moved {
        set inst [$block findInst $name]
        if {![regexp {__s?df[a-z]*_[0-9]+$} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst getName] in $moved || ![regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} continue
            $inst setLocation $spot_x $spot_y
            lappend moved [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    puts "FLOW-INFO $port: [llength $moved] cells of its cone moved beside the pin ([join [lsort $moved] {, }])"
}

# RESET TREES
source flow/reset_tree.tcl
set reset_prefixes [lsort -unique [lmap inst [$block getInsts] {
    expr {[regexp {^(reset_buffer_[0-9]+)_} [$inst getName] -> prefix] ? $prefix : [continue]}
}]]
foreach prefix $reset_prefixes { reset_tree_build $prefix }
estimate_parasitics -placement
# The regions have placed the units. They are dropped before legalization: the band is all
# regions, and the placer would push every cell that a later step adds (tree, repair and hold
# buffers) out of them into the channels, far from its loads.
proc drop_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] { odb::dbGroup_destroy $group }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
}

proc write_density {stage} {
    global block flow_dir density_bin density_limit band_bottom west_region_east
    set regions [density_map $block $flow_dir/${stage}_density.txt $density_bin $density_limit $band_bottom $west_region_east]
    dict for {region values} $regions {
        lassign $values mean worst over count
        puts [format "FLOW-DENSITY %s %s mean %.1f%% worst bin %.1f%% bins over %.0f%%: %d of %d" \
                  $stage $region [expr {100 * $mean}] [expr {100 * $worst}] [expr {100 * $density_limit}] $over $count]
    }
}

proc write_reports {stage} {
    global flow_dir
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 3 > $flow_dir/${stage}_paths.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $flow_dir/${stage}_hold.rpt
    set summary [open $flow_dir/${stage}_summary.rpt w]
    puts $summary "wns [sta::worst_slack -max] tns [sta::total_negative_slack -max]"
    close $summary
    report_wns -digits 3
    report_tns -digits 3
    report_design_area
}

proc write_views {stage} {
    global flow_dir tap_master
    check_supply_pins
    write_db $flow_dir/$stage.odb
    write_def $flow_dir/$stage.def
    write_verilog -remove_cells [list $tap_master] $flow_dir/$stage.v
}

if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "gpl"} {
    write_density 4_gpl
    write_reports 4_gpl
    write_views 4_gpl
    exit 0
}

# REPAIR AND LEGALIZATION
drop_regions

# PORT BUFFERS
# Every timed port meets a buffer beside its pin. Ports under case analysis and the clocks
# are left out; the scan enable already meets the root of its own buffer tree.
buffer_ports -inputs -outputs
repair_design

# Repair after the tree hung the reset pin's test-mode multiplexer on the port net itself, to
# shorten the pin bound, and sign-off wants a buffer between every port and its logic. The port
# net is kept as buffered here.
foreach port $reset_ports {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {![regexp {__(buf|clkbuf)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
            stage_fail "$port drives [[$iterm getInst] getName] with no buffer between"
        }
    }
    $net setDoNotTouch 1
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_legal
estimate_parasitics -placement

# The core reset tree as repaired, on ideal clocks
set reset_path [lindex [find_timing_paths -from [get_pins -quiet u_core_reset.stage2_q*/CLK] -to [all_registers -async_pins] -path_delay max \
    -group_path_count 1 -sort_by_slack] 0]
if {$reset_path eq ""} { stage_fail "no path from the core reset synchronizer" }
puts [format "FLOW-RESET core reset from u_core_reset.stage2_q: %.3f ns to %s, slack %.3f ns" \
    [get_property $reset_path arrival] [get_full_name [get_property $reset_path endpoint]] [get_property $reset_path slack]]

write_density 4_place
write_reports 4_place
write_views 4_place
