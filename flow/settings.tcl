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
# Library corner of the stages that time at one corner (floorplan, scan, calibration).
set corner slow

# CORNERS
# Every sign-off corner but the typical one is a scene of the stages from the clock tree on,
# in both modes: the cells' library corner (tech.tcl) and the RC corner of the extraction
# rules. The cold slow corner binds setup, slew and the reset's recovery, and the fast and
# min-RC corners bind hold (specification, Release 1.5).
set corners {slow cold slow_rcmin fast hot fast_rcmax}
set corner_cells {slow slow cold cold slow_rcmin slow fast fast hot hot fast_rcmax fast}
set corner_rc {slow max cold max slow_rcmin min fast min hot min fast_rcmax max}
set corner_signoff_name {slow ss_100C_1v60 cold ss_n40C_1v60 slow_rcmin ss_100C_1v60_rcmin
    fast ff_n40C_1v95 hot ff_100C_1v95 fast_rcmax ff_n40C_1v95_rcmax}
# Placement times the slow corner. The stages from the clock tree to the finish repair at every
# corner but the cold one, and the ECO stage repairs at all six. Repaired at the cold corner from
# placement on, the block grew by 181,000 um2 of cells (19%) by the clock tree and the first
# global route overflowed in 6,599 gcells (specification, Release 1.5).
set setup_corners {slow}
set repair_corners {slow slow_rcmin fast hot fast_rcmax}
set extraction_rules(max) $kit_root/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set extraction_rules(nom) $kit_root/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set extraction_rules(min) $kit_root/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# FLOORPLAN
# The die height and the channel widths are derived in the floorplan note. Everything else
# follows from them: a 2:1 die, rows and sites that fill the core, macro rows whose top
# edges lie 0.8 um above a multiple of 6.9 um, and columns on the site grid.
set die_height 1310.0
set die_width [expr {2 * $die_height}]
set south_channel 30.0
set street 60.0
set column_channel 66.0
set east_channel 30.0

proc on_grid {value} { expr {round($value * 200) / 200.0} }
set site unithd
set row_height 2.72
set site_width 0.46
set core_left [on_grid [expr {10 * $site_width}]]
set core_bottom [on_grid [expr {2 * $row_height}]]
set core_sites [expr {int(($die_width - 2 * $core_left) / $site_width)}]
set core_rows [expr {int(($die_height - 2 * $core_bottom) / $row_height)}]
set core_right [on_grid [expr {$core_left + $core_sites * $site_width}]]
set core_top [on_grid [expr {$core_bottom + $core_rows * $row_height}]]

set macro_master sky130_sram_1kbyte_1rw1r_32x256_8
set macro_width 479.78
set macro_height 397.5
set macro_columns 4
set macro_halo 2.0
proc top_edge_at {y} { on_grid [expr {6.9 * round(($y - 0.8) / 6.9) + 0.8}] }
set macro_south_y [on_grid [expr {[top_edge_at [expr {$core_bottom + $south_channel + $macro_height}]] - $macro_height}]]
set macro_north_y [on_grid [expr {[top_edge_at [expr {$macro_south_y + $street + 2 * $macro_height}]] - $macro_height}]]
set macro_column_pitch [on_grid [expr {$site_width * round(($macro_width + $column_channel) / $site_width)}]]
set macro_west [on_grid [expr {$core_left + $site_width * round(($core_right - $east_channel - $macro_width
    - ($macro_columns - 1) * $macro_column_pitch - $core_left) / $site_width)}]]

# Limits held by the floorplan check
set channel_min_east 20.0
set tap_row_min 14.0
set freeze_utilization 0.459                ;# frozen netlist in the frozen outline
set frozen_outline {2620.0 1310.0}          ;# RTL freeze, frozen netlist at 46%
set street_min 50.0
set street_max 70.0

# Logic regions, from the macro rows: band above the north row, west region beside column 0.
set band_bottom [expr {$macro_north_y + $macro_height}]
set west_region_east $macro_west

# Unit regions {name type pattern boxes}. Each PE stays in the band above its own column,
# with its bank's writeback stages up to the north macro's pad registers, which reach the
# macro's outer face from the band. The PE stays between the middles of the channels beside
# it, and under a strip along the north edge that
# holds the track buffer and the return path, which run east and west along the band. The
# sequencer and shared units take the west region from west_split up, next to the detection
# pins and PE 0, and the APB side the rest below. The placer keeps cells of no region out of
# every region.
set west_split 480.0
set west_region_x2 [expr {$macro_west - $column_channel / 2}]
# The strip carries the 128-bit beat bus and the return path's stages east from the west
# region. At 40 um its west mouth had 144 horizontal tracks where the global route wanted 155.
set ring_strip 50.0
set ring_bottom [on_grid [expr {$core_top - $ring_strip}]]
set unit_regions {}
for {set column 0} {$column < $macro_columns} {incr column} {
    lappend unit_regions [list pe_$column INCLUSIVE \
        "^g_lane\\\\?\\\[$column\\\\?\\\]\\.(u_(pe|lane_gate)\\.|u_bank\\.(wb1|wb2|north_pad)_)" [list [list \
        [expr {max($core_left, $macro_west + $column * $macro_column_pitch - $column_channel / 2)}] \
        [expr {$band_bottom + $macro_halo}] \
        [expr {min($core_right, $macro_west + $column * $macro_column_pitch + $macro_width + $column_channel / 2)}] \
        $ring_bottom]]]
}
set street_driver_pattern {\.u_bank\.(north|south)_transport_q}
# Track port: the whole track buffer under the track pins, which start 20 um from the east edge
# at the stream pin pitch (130 pins), and reaching further west. With only the registers that
# ready loads there, the 512 store outputs converged on the region and the global route found
# 2,924 congested gcells beside it.
set stream_pin_pitch 2.76
set track_port_reach 500.0
set track_port_west [on_grid [expr {$die_width - 20.0 - 129 * $stream_pin_pitch - $track_port_reach}]]
lappend unit_regions [list track_port INCLUSIVE {^u_track_buffer\.} \
    [list [list $track_port_west $ring_bottom $core_right $core_top]]]
# The return path's copy of its last stage feeds the sequencer and the shared units, so it is
# placed with them.
lappend unit_regions [list shared INCLUSIVE \
    {^(u_(sequencer|cordic|rsqrt_seed|mixing_unit|detection_buffer)(_gate)?\.|u_return_path\.ring_q)} \
    [list [list $core_left $west_split $west_region_x2 $core_top]]]
lappend unit_regions [list ring INCLUSIVE {^u_return_path\.} \
    [list [list $west_region_x2 $ring_bottom $track_port_west $core_top]]]
lappend unit_regions [list apb INCLUSIVE {^u_(apb_registers|config_crossing)\.} \
    [list [list $core_left $core_bottom $west_region_x2 $west_split]]]

set pin_layers {met2 met3 met4}
set north_pin_layer met2
set west_pin_layer met3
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

# SCAN
# Chains per clock port, and the synchronizer first stages that no chain may end on.
set scan_clocks {clk 7 pclk 1}
set scan_en_port scan_en
set scan_buffer sky130_fd_sc_hd__buf_4
set scan_out_gate sky130_fd_sc_hd__and2_2
set test_mode_port test_mode
set scan_leaf_fanout 40
set scan_top_fanout 12
set tree_root_buffer sky130_fd_sc_hd__buf_16
set tree_min_loads 200
set scan_stripe_width 60.0
set sync_first_stages {*stage1_q*}

# SPARES
# A cluster: ten gates, a scan flop (two on pclk) and the tie cell that holds their inputs.
# The reach bounds the distance from any place in a logic area to its nearest cluster, and
# sets the grid of each area (floorplan note, Spare cells).
set spare_gates {nand2_2 nand2_2 nor2_2 nor2_2 inv_2 inv_2 a21oi_2 o21ai_2 mux2_2 buf_4}
set spare_flop sdfrtp_1
set spare_tie conb_1
set spare_reach 130.0
set spare_reach_limit 150.0
set spare_units {apb_registers config_crossing sequencer detection_buffer track_buffer}
set revision_tie_pattern {u_apb_registers.u_revision_id.*u_tie}

# PLACEMENT
set place_density 0.50
set reset_ports {rst_n}                    ;# loads moved beside the pin after global placement
set reset_load_offset 10.0                ;# um in from the core's west edge
# Reset trees rebuilt on the placed loads (floorplan note, Reset trees)
set reset_leaf_fanout 32
set reset_leaf_span 150.0
set reset_leaf_buffer sky130_fd_sc_hd__buf_12
set reset_branch_buffer sky130_fd_sc_hd__buf_16
# Levels above the leaves: most buffers of the level below under one buffer, and their span (um).
set reset_levels {6 500.0 6 1200.0}
set reset_trunk_step 600.0
set mouth_west_width 30.0
set mouth_depth 60.0
# Band and west region as a whole after placement. The 2,620 x 1,310 um floorplan placed
# the band at 65% and routed with no congested gcell.
set density_limit 0.68
set density_bin 50.0
# and2_0 breaks npc.2 against the cells that abut it in the next row.
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}

# CLOCK TREE
set mode_constraints [list func $sdc_file shift [flow_input SHIFT_SDC constraints/shift.sdc]]
set mode_pins {scan_en test_mode}                  ;# held by case analysis in each mode
set mode_pin_values {func 0 shift 1}
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_max_skew 0.15

# clk tree levels (floorplan note, Clock tree)
set clock_root_cell sky130_fd_sc_hd__clkinv_16
set clock_hub_cell sky130_fd_sc_hd__clkinv_16
set clock_spine_cell sky130_fd_sc_hd__clkbuf_16
set clock_spine_split [expr {$macro_west + 2 * $macro_column_pitch}]   ;# hubs east of it hang on the spine buffer
set clock_tap_cell sky130_fd_sc_hd__clkbuf_16
set clock_tap_fanout 12
set clock_group_cell sky130_fd_sc_hd__clkbuf_16        ;# stands in for a gate over ungated registers
set clock_group_fanout 128
set clock_group_span 400.0
set clock_branch_cell sky130_fd_sc_hd__clkinv_16
set clock_branch_fanout 10
set clock_sub_cell sky130_fd_sc_hd__clkbuf_16
set clock_leaf_cell sky130_fd_sc_hd__clkinv_8
set clock_leaf_fanout 16
set clock_leaf_span 140.0

# clk tree balance
# Sizes of each kind from fast to slow. A group takes clock delay buffers once clkbuf_2 is not
# slow enough, and a leaf starts in the middle of its list, because a larger leaf slows its
# siblings more than itself.
set clock_hub_sizes {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}
set clock_tap_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set clock_gate_sizes {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
set clock_group_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
set clock_branch_sizes {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2}
set clock_sub_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s18_2}
set clock_leaf_sizes {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2}
set clock_balance_share 0.95                   ;# of the leaves, at or under the target
set clock_balance_tolerances {hub 0.15 tap 0.12 gate 0.10 branch 0.08 sub 0.06 leaf 0.04}
set clock_balance_rounds 2
set clock_tree_slew 0.75
# Routed leaves read 169 ps at tt on 116 register pins with 0.20 ns here, about 12% over the
# estimate, so the estimate is held lower.
set clock_leaf_slew 0.16                       ;# at ss, under 150 ps at tt once routed
set setup_margin 0.2
set hold_margin 0.15
set slew_margin 30
set cap_margin 30
set hold_buffer_share 30
set clock_spread_limit 0.6
set clock_insertion_target 3.5                 ;# register mean at ss, reported
set clock_level_limit 9                        ;# cells from the port to a register, gates counted
set macro_offset_limit 0.5

# ROUTING
set route_adjustments {}
set route_overflow_limit 100
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30

# FINISH
set filler_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set physical_masters [concat $tap_master $filler_masters]

# ECO
# Antenna repair in a round can leave a new slew miss for the next one. Three rounds left two
# misses on the first release 1.1 layout (441, 25, 8, 2), and five left four on the first
# release 1.5.1 layout (157, 124, 54, 8, 4); the loop stops as soon as it is clean.
set eco_rounds 8
set eco_slew_margin 10
set eco_cap_margin 10
# The routed block of release 1.5.1 read hold +0.004 ns at ff_n40C_1v95_rcmax on the stage's own
# extraction and -0.013 ns at sign-off, so hold is repaired up to 0.03 ns. Its last four rounds
# moved setup by -0.003 ns in all, so rounds stop once a round gains less than 0.01 ns.
set eco_hold_margin 0.03
set eco_setup_gain 0.01
# Routing spread the clk registers over 0.754 ns at ss against the clock report's 0.6 ns, so the
# ECO stage evens out the routed trees to this skew.
set eco_clock_skew 0.35
# The levelled clk tree is sized again on extracted wires toward this share of its leaves, with
# slower hubs and taps than the tree stage takes (floorplan note, Clock tree).
set eco_clock_share 0.5
# Both slow max-RC corners, where the spread is widest (flow/clock_corners.tcl).
set eco_clock_corners {slow cold}
set eco_clock_hub_sizes [concat $clock_hub_sizes sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_1]
set eco_clock_tap_sizes [concat $clock_tap_sizes sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 \
    sky130_fd_sc_hd__clkdlybuf4s50_2]
# After that balance, a leaf whose edge at its registers is slower than this at ss on the
# extracted wires takes a faster size, and then its driver does. On the first 1.4 layout the
# leaves at 0.232 ns and over here read 151 to 176 ps at tt in sign-off (204 register pins over
# the 150 ps limit), and those at 0.224 ns and under 141 ps at most.
set eco_clock_leaf_slew 0.20
set eco_clock_leaf_steps 4
