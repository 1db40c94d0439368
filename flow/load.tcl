proc stage_fail {message} {
    puts "FLOW-FAIL $message"
    exit 1
}

proc read_lefs {} {
    global cell_tech_lef cell_lefs memories memory_lef macro_master
    if {[lsearch -exact $memories $macro_master] < 0} {
        stage_fail "the memory list has no $macro_master"
    }
    read_lef $cell_tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach name $memories { read_lef $memory_lef($name) }
}

proc read_libs {} {
    global cell_lib memories memory_lib corner
    read_liberty $cell_lib($corner)
    foreach name $memories { read_liberty $memory_lib($name,$corner) }
}

# Every object query of the SDC must match. The queries are wrapped while the file is read,
# because the timer only warns on a pattern that finds nothing.
proc read_constraints {{file ""} {mode ""}} {
    global sdc_file
    if {$file eq ""} { set file $sdc_file }
    set ::unmatched {}
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query ::flow_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::flow_QUERY {*}$args]]
            if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
                lappend ::unmatched "QUERY $args"
            }
            return $found
        }]
    }
    if {$mode eq ""} {
        set failed [catch {read_sdc $file} message]
    } else {
        set failed [catch {read_sdc -mode $mode $file} message]
    }
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query {}
        rename ::flow_$query ::$query
    }
    if {$failed} { stage_fail "reading $file: $message" }
    foreach item $::unmatched { puts "FLOW-UNMATCHED $item" }
    if {[llength $::unmatched]} {
        stage_fail "[llength $::unmatched] constraint queries in $file match nothing"
    }
}

# Wires are estimated with the values that scripts/calibrate_wires.tcl fitted on a routed and
# extracted layout (flow/wire_rc.tcl). The crowding factors are set through the hook, which holds
# the router's own option for them. Called once the libraries set the units (kohm and pF).
proc set_wire_values {} {
    global dont_use signal_layers clock_layers
    source flow/wire_rc.tcl
    if {$wire_signal_layers ne $signal_layers || $wire_clock_layers ne $clock_layers} {
        stage_fail "flow/wire_rc.tcl was fitted on $wire_signal_layers and clocks on $wire_clock_layers, the settings route on $signal_layers and $clock_layers"
    }
    # The values were fitted at max RC. A scene of another RC corner takes them scaled by the
    # ratio of that corner's extraction rules (flow/wire_rc_corners.tcl); one session of a
    # single corner (read_libs) takes the max values.
    source flow/wire_rc_corners.tcl
    set targets {{}}
    if {[info exists ::scene_corners]} {
        set targets {}
        foreach {mode file} $::mode_constraints {
            foreach corner $::scene_corners { lappend targets [list ${mode}_$corner [dict get $::corner_rc $corner]] }
        }
    }
    foreach target $targets {
        lassign $target scene rc
        set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
        lassign [expr {$rc eq "" ? {1.0 1.0} : [dict get $wire_rc_scale $rc]}] r_scale c_scale
        foreach {layer values} $wire_layer_rc {
            lassign $values resistance capacitance
            set_layer_rc -layer $layer -resistance [expr {$resistance * $r_scale}] \
                -capacitance [expr {$capacitance * $c_scale}] {*}$where
        }
        foreach {cut resistance} $wire_via_resistance {
            set_layer_rc -via $cut -resistance [expr {$resistance * $r_scale}] {*}$where
        }
        set_wire_rc -signal -resistance [expr {[lindex $wire_signal_rc 0] * $r_scale}] \
            -capacitance [expr {[lindex $wire_signal_rc 1] * $c_scale}] {*}$where
        set_wire_rc -clock -resistance [expr {[lindex $wire_clock_rc 0] * $r_scale}] \
            -capacitance [expr {[lindex $wire_clock_rc 1] * $c_scale}] {*}$where
    }
    set crowding_hook [flow_input WIRE_HOOK tools/wire_hook.tcl]
    if {![file readable $crowding_hook]} { stage_fail "the crowding hook $crowding_hook is missing" }
    source $crowding_hook
    set_crowding {*}$wire_crowding
    set_dont_use $dont_use
}

# The timer returns 0 when it finds an unconstrained endpoint, an unclocked register,
# a combinational loop or a generated clock without its master.
proc check_constraints {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
        stage_fail "the constraints leave endpoints or registers untimed"
    }
}

# Every cell's supply pins must sit on a net; cells that a step adds get them from global_connect.
proc check_supply_pins {} {
    global_connect
    set open_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "FLOW-OPEN [$inst getName]/[[$iterm getMTerm] getName]"
                incr open_pins
            }
        }
    }
    if {$open_pins} { stage_fail "$open_pins supply pins are on no net" }
}

# The corners and both modes in one session: a scene for each pair, named MODE_CORNER. Setup
# and hold are repaired at every scene, in functional mode and in scan shift. The stages before
# the tree take the slow corners alone (setup_corners).
proc read_scenes {{chosen {}}} {
    global cell_lib memories memory_lib corners corner_cells mode_constraints scene_corners
    if {![llength $chosen]} { set chosen $corners }
    set read {}
    foreach corner $chosen {
        if {![dict exists $corner_cells $corner]} { stage_fail "no corner '$corner'" }
        set cells [dict get $corner_cells $corner]
        if {$cells in $read} continue
        lappend read $cells
        read_liberty $cell_lib($cells)
        foreach name $memories { read_liberty $memory_lib($name,$cells) }
    }
    foreach {mode file} $mode_constraints { read_constraints $file $mode }
    foreach {mode file} $mode_constraints {
        foreach corner $chosen {
            set cells [dict get $corner_cells $corner]
            set libraries [list $cell_lib($cells)]
            foreach name $memories { lappend libraries $memory_lib($name,$cells) }
            define_scene ${mode}_$corner -mode $mode -liberty $libraries
        }
    }
    set scene_corners $chosen
}

# Worst setup and hold slack and the setup TNS of every scene, one line each.
proc report_scenes {stage} {
    global flow_dir
    set summary [open $flow_dir/${stage}_scenes.rpt w]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        set line [list $name]
        foreach side {max min} {
            set path [lindex [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack] 0]
            lappend line $side [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
        }
        set tns 0.0
        foreach path [find_timing_paths -scenes $scene -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        lappend line tns [format %.3f $tns]
        puts "FLOW-SLACK $stage [join $line]"
        puts $summary [join $line]
    }
    close $summary
}

# Cells of no region are kept out of every region by the placer: the buffer trees that the
# scan stage builds and glue logic that synthesis leaves outside the units would sit far from
# their loads. Each net of a cell has one vote, shared among the other pins on it, so that a
# clock or scan enable net with many loads does not pull a register away from its data. A
# cell whose votes lie at least half inside regions joins the region with most of them.
proc join_regions {} {
    set block [ord::get_db_block]
    set joined 0
    for {set round 0} {$round < 4} {incr round} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
            set votes [dict create]
            set nets 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                set groups {}
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} { lappend groups [[$other getInst] getGroup] }
                }
                set pins [expr {[llength $groups] + [$net getBTermCount]}]
                if {!$pins} continue
                incr nets
                foreach group $groups {
                    if {$group eq "NULL"} continue
                    dict set votes $group [expr {([dict exists $votes $group] ? [dict get $votes $group] : 0.0) + 1.0 / $pins}]
                }
            }
            set best ""
            set most 0.0
            set inside 0.0
            dict for {group weight} $votes {
                set inside [expr {$inside + $weight}]
                if {$weight > $most} {
                    set best $group
                    set most $weight
                }
            }
            if {$best ne "" && 2 * $inside >= $nets} {
                $best addInst $inst
                incr changed
            }
        }
        incr joined $changed
        if {!$changed} break
    }
    puts "FLOW-INFO $joined cells joined a region"
}

# Extracted parasitics for every scene, with the kit's rules of each RC corner: one extraction
# and one file for each RC corner, read by the scenes of that corner. The router's patches are
# dropped by extraction, so the database is written before this is called.
proc extract_scenes {spef_stem} {
    global scene_corners corner_rc extraction_rules mode_constraints
    set rcs {}
    foreach corner $scene_corners {
        set rc [dict get $corner_rc $corner]
        if {$rc ni $rcs} { lappend rcs $rc }
    }
    foreach rc $rcs {
        extract_parasitics -ext_model_file $extraction_rules($rc)
        write_spef ${spef_stem}_$rc.spef
        foreach corner $scene_corners {
            if {[dict get $corner_rc $corner] ne $rc} continue
            foreach {mode file} $mode_constraints { read_spef -corner ${mode}_$corner ${spef_stem}_$rc.spef }
        }
    }
}

# SPARE STUBS
# The access stubs of spare outputs are special wiring while the router runs, so that it keeps
# clear of them: an access via and a met1 wire across the tracks, as long as the wire the last
# stage turns it into (0.14 um wide, 0.5 um between its ends). The legality check takes special
# metal over a cell for a blocked layer, so it runs with the stubs lifted.
set stub_via L1M1_PR_R
set stub_half_length 0.25

proc draw_stub {net x y} {
    global stub_via stub_half_length
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set half_width [expr {[[$tech findLayer met1] getWidth] / 2}]
    set reach [expr {round($stub_half_length * $dbu) + $half_width}]
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [$tech findVia $stub_via] $x $y NONE
    odb::dbSBox_create $swire [$tech findLayer met1] [expr {$x - $half_width}] [expr {$y - $reach}] \
        [expr {$x + $half_width}] [expr {$y + $reach}] NONE
}

proc stub_points {} {
    set points {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} { lappend points $net {*}[$shape getViaXY] }
            }
        }
    }
    return $points
}

proc check_legal {} {
    set points [stub_points]
    foreach {net x y} $points {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    }
    set failed [catch {check_placement -verbose} message]
    foreach {net x y} $points { draw_stub $net $x $y }
    if {$failed} { stage_fail "the placement is not legal: $message" }
}

proc settle_stubs {} {
    global stub_via stub_half_length
    set tech [ord::get_db_tech]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set half_length [expr {round($stub_half_length * $dbu)}]
    set count 0
    foreach {net x y} [stub_points] {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath [$tech findLayer met1] ROUTED
        $encoder addPoint $x [expr {$y - $half_length}]
        $encoder addPoint $x [expr {$y + $half_length}]
        $encoder newPath [$tech findLayer li1] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia [$tech findVia $stub_via]
        $encoder end
        incr count
    }
    return $count
}
