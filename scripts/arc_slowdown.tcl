# Slowdown by arc class at each sign-off corner, on a routed block with its sign-off parasitics.
# The worst functional setup endpoints of the reference corner (ss_n40C_1v60, the corner that
# binds setup) are taken once; each of those paths is timed again at every corner through the
# same pins with the same transitions, and each stage's delay is summed by the class of its arc.
# Extra path sets, the worst paths from and to the SRAMs, give the SRAM estimate's arcs.
#   ARCS_OUT        the table written (required)
#   ARCS_DB         the routed database; default build/flow14/8_eco.odb
#   ARCS_SPEF_DIR   the sign-off parasitics, one SIGNOFF_CORNER.spef each; default build/trial15/t100/parasitics
#   ARCS_PATHS      worst setup endpoints taken at the reference corner; default 500
#   ARCS_SRAM_PATHS worst endpoints of paths from the SRAMs and of paths to them, each; default 25
#   ARCS_DETAIL     optional: a line per path and corner with each class's delay
# Classes: gate (combinational, not a buffer or inverter), buffer (buf, clkbuf, inv, clkinv, dly,
# dlygate, clkdlybuf), flop (clock to Q of a register, and any other arc of a sequential cell),
# sram (arcs of the SRAM macros: clock to dout), wire (net delays between the cells), scan setup
# (setup at a scan flop's data pin), flop setup (a plain flop's), sram setup (setup at an SRAM
# input). The launch clock, from the clock's edge to the launching register's clock pin (port,
# tree cells and wires), is a row of its own and is counted in none of the classes above.
# Every delay is as timed, with the SDC's derates (late 1.05 on cells and nets, 1.10 on the SRAM's
# cells and checks), which are the same at every corner and so leave the ratios alone.
source flow/settings.tcl
source flow/load.tcl
set threads 4
set_thread_count $threads

proc arcs_input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stage_fail "$name is not set" }
    return $::env($name)
}
set out [arcs_input ARCS_OUT]
set db [flow_input ARCS_DB build/flow14/8_eco.odb]
set spef_dir [flow_input ARCS_SPEF_DIR build/trial15/t100/parasitics]
set path_count [flow_input ARCS_PATHS 500]
set sram_count [flow_input ARCS_SRAM_PATHS 25]
set detail_file [flow_input ARCS_DETAIL ""]
set started [clock milliseconds]

# CORNERS
# The flow's six corners and the typical one, which the flow has no scene for. The reference of
# each corner's ratio is the specification's corner of its role; typical is set against
# ss_100C_1v60, and every corner against typical too.
if {![regexp {__(tt_[^/]+)\.lib$} $cell_lib(typical) -> typical_name]} {
    stage_fail "cannot name the typical corner from $cell_lib(typical)"
}
set flow_corners [concat $corners typical]
set signoff_name $corner_signoff_name
dict set signoff_name typical $typical_name
set reference_corner cold
set order {slow cold slow_rcmin typical fast hot fast_rcmax}
set role_reference {slow slow cold slow slow_rcmin slow typical slow fast fast hot fast fast_rcmax fast}
foreach corner $order {
    if {$corner ni $flow_corners} { stage_fail "corner $corner is not among the settings' corners $corners" }
}
foreach corner $flow_corners {
    if {$corner ni $order} { stage_fail "the settings' corner $corner has no place in the table" }
}

# INPUTS
if {![file readable $db]} { stage_fail "cannot read $db" }
set spef_files {}
foreach corner $order {
    set file $spef_dir/[dict get $signoff_name $corner].spef
    if {![file readable $file]} { stage_fail "cannot read the parasitics of [dict get $signoff_name $corner]: $file" }
    dict set spef_files $corner $file
}
set typical_libraries [list $cell_lib(typical)]
foreach name $memories { lappend typical_libraries $memory_lib($name,typical) }
foreach file $typical_libraries {
    if {![file readable $file]} { stage_fail "cannot read the typical library $file" }
}

read_db $db
set mode_constraints [lrange $mode_constraints 0 1]
set ::clock_tree_built 1
# The typical views are read before the scenes', while the timer takes a library without a scene.
foreach file $typical_libraries { read_liberty $file }
read_scenes $corners
define_scene func_typical -mode func -liberty $typical_libraries
set_wire_values
foreach corner $order {
    if {[catch {read_spef -corner func_$corner [dict get $spef_files $corner]} message]} {
        stage_fail "reading [dict get $spef_files $corner]: $message"
    }
}
set block [ord::get_db_block]
set worst_slacks {}
foreach corner $order {
    set end [lindex [find_timing_paths -scenes [get_scenes func_$corner] -path_delay max -group_path_count 1 -sort_by_slack] 0]
    lappend worst_slacks "[dict get $signoff_name $corner] [format %.3f [get_property $end slack]]"
}
puts "FLOW-INFO worst max-delay slack of each scene: [join $worst_slacks {, }]"
puts "FLOW-INFO loaded $db and [llength $order] parasitics files in [expr {([clock milliseconds] - $started) / 1000.0}] s"

# CELLS
set cell_kinds [dict create]
proc cell_kind {ref} {
    global cell_kinds block
    if {[dict exists $cell_kinds $ref]} { return [dict get $cell_kinds $ref] }
    set master [[ord::get_db] findMaster $ref]
    if {$master ne "NULL" && [$master isBlock]} {
        set kind sram
    } else {
        set cell [lindex [get_lib_cells */$ref] 0]
        if {$cell eq ""} { stage_fail "no library view of $ref" }
        if {[get_property $cell is_sequential]} {
            set kind flop
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]
                  || [regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf|dly|bufbuf|bufinv)[0-9a-z]*_[0-9]+$} $ref]} {
            set kind buffer
        } else {
            set kind gate
        }
    }
    dict set cell_kinds $ref $kind
    return $kind
}
proc pin_ref {pin} {
    if {[$pin is_top_level_port]} { return "" }
    return [get_property [get_cells -of_objects $pin] ref_name]
}
proc endpoint_kind {pin} {
    set ref [pin_ref $pin]
    if {$ref eq ""} { return port }
    set kind [cell_kind $ref]
    if {$kind eq "sram"} { return sram_setup }
    if {$kind ne "flop"} { return other_setup }
    return [expr {[regexp {__s(e)?df} $ref] ? "scan_setup" : "flop_setup"}]
}

# PATHS
# A path's record: its points (pin and transition), the class of each arc between them, the
# launching clock edge and the launching cell's clock pin, and the endpoint's kind.
proc rf {edge} { expr {$edge eq "^" ? "rise" : "fall"} }
proc record_path {end} {
    set points [get_property $end points]
    set pins {}
    set edges {}
    foreach point $points {
        lappend pins [get_property $point pin]
        lappend edges [$point edge]
    }
    # Each arc between two points: a cell's arc where both pins are on one instance, else a net.
    set arcs {}
    for {set i 1} {$i < [llength $pins]} {incr i} {
        set from [lindex $pins [expr {$i - 1}]]
        set to [lindex $pins $i]
        if {![$from is_top_level_port] && ![$to is_top_level_port]
            && [get_cells -of_objects $from] eq [get_cells -of_objects $to]} {
            lappend arcs [cell_kind [pin_ref $to]]
        } else {
            lappend arcs wire
        }
    }
    # The launch: clock to output of the first cell, whose clock pin follows the data points in the
    # path's pins (from the endpoint back to the clock's source); the tree's cells lie beyond it.
    set start [lindex $pins 0]
    set tag [split [[lindex $points 0] tag]]
    set launch_clock [lindex $tag 3]
    set launch_edge [lindex $tag 4]
    set all_pins [[$end path] pins]
    if {[$start is_top_level_port]} {
        set launch_kind port
        set clock_pin ""
        set tree_cells 0
    } else {
        set launch_kind [cell_kind [pin_ref $start]]
        if {[lindex $all_pins [expr {[llength $pins] - 1}]] ne $start} { stage_fail "the pins of the path to [get_full_name [lindex $pins end]] are not in the order expected" }
        set clock_pin [lindex $all_pins [llength $pins]]
        if {$clock_pin eq "" || [get_cells -of_objects $clock_pin] ne [get_cells -of_objects $start]} {
            stage_fail "no clock pin found for the launch at [get_full_name $start]"
        }
        set tree_cells 0
        foreach pin [lrange $all_pins [expr {[llength $pins] + 1}] end] {
            if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} { incr tree_cells }
        }
    }
    return [dict create pins $pins edges $edges arcs $arcs launch_kind $launch_kind clock_pin $clock_pin \
        launch_clock $launch_clock launch_edge $launch_edge tree_cells $tree_cells \
        end_kind [endpoint_kind [lindex $pins end]] endpoint [get_full_name [lindex $pins end]] \
        startpoint [get_full_name $start] slack [get_property $end slack]]
}

# Arrival of the launching clock edge at a clock pin, late, at one scene, in ns: the pin's
# transition that the edge reaches (a unate tree gives one), read from the pin's stored clock
# paths as the sign-off procedure that the SDC sources does (::clock_arrival::edges).
set clock_arrivals [dict create]
set reported_arrivals 0
proc clock_arrival {scene pin clock edge} {
    global clock_arrivals
    set key [list [get_name $scene] $pin $clock $edge]
    if {[dict exists $clock_arrivals $key]} { return [dict get $clock_arrivals $key] }
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach transition {rise fall} {
        set latest ""
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name label mark]} continue
            if {$name ne [get_name $scene] || $label ne $clock || $mark ne $edge} continue
            set time [expr {[$path arrival] * 1e9}]
            if {$latest eq "" || $time > $latest} { set latest $time }
        }
        $paths finish
        if {$latest ne ""} { lappend found $latest }
    }
    set value [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
    # Where the stored paths hold no clock path of the scene, the timer's report gives it.
    if {$value eq ""} {
        incr ::reported_arrivals
        with_output_to_variable text { report_arrival -scene $scene -digits 6 [get_full_name $pin] }
        set pattern [string map [list CLOCK $clock EDGE [expr {$edge eq "^" ? "\\^" : "v"}]] \
            {\(CLOCK EDGE\) r ([-0-9.]+|---):([-0-9.]+|---) f ([-0-9.]+|---):([-0-9.]+|---)}]
        set found {}
        if {[regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
            foreach late [list $rise_late $fall_late] { if {$late ne "---"} { lappend found $late } }
        }
        set value [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
    }
    dict set clock_arrivals $key $value
    return $value
}

# Times one recorded path again at a scene, through the same pins with the same transitions, and
# returns each class's delay and the path's figures; fails if the timer finds another path.
proc retime {scene record index} {
    set pins [dict get $record pins]
    set edges [dict get $record edges]
    set options [list -from [lindex $pins 0]]
    for {set i 1} {$i < [llength $pins] - 1} {incr i} {
        lappend options -[rf [lindex $edges $i]]_through [lindex $pins $i]
    }
    lappend options -[rf [lindex $edges end]]_to [lindex $pins end]
    set ends [find_timing_paths -scenes $scene -path_delay max {*}$options]
    set where "path $index ([dict get $record startpoint] to [dict get $record endpoint]) at [get_name $scene]"
    if {[llength $ends] != 1} { stage_fail "$where: the timer finds [llength $ends] paths through its pins" }
    set end [lindex $ends 0]
    set points [get_property $end points]
    if {[llength $points] != [llength $pins]} { stage_fail "$where: [llength $points] points against [llength $pins]" }
    set arrivals {}
    foreach point $points pin $pins edge $edges {
        if {[get_property $point pin] ne $pin || [$point edge] ne $edge} {
            stage_fail "$where: the timer's path leaves the recorded one at [get_full_name $pin] $edge"
        }
        lappend arrivals [get_property $point arrival]
    }
    set sums [dict create]
    foreach arc [dict get $record arcs] from [lrange $arrivals 0 end-1] to [lrange $arrivals 1 end] {
        dict set sums $arc [expr {([dict exists $sums $arc] ? [dict get $sums $arc] : 0.0) + $to - $from}]
    }
    # The launch: the clock's late arrival at the clock pin, then the cell's arc to its output.
    if {[dict get $record launch_kind] ne "port"} {
        set clock [clock_arrival $scene [dict get $record clock_pin] [dict get $record launch_clock] [dict get $record launch_edge]]
        if {$clock eq ""} { stage_fail "$where: no single arrival of [dict get $record launch_clock] [dict get $record launch_edge] at [get_full_name [dict get $record clock_pin]]" }
        set launch [expr {[lindex $arrivals 0] - $clock}]
        if {$launch <= 0.0} { stage_fail "$where: the launch from [get_full_name [dict get $record clock_pin]] takes $launch ns" }
        set kind [dict get $record launch_kind]
        dict set sums $kind [expr {([dict exists $sums $kind] ? [dict get $sums $kind] : 0.0) + $launch}]
        # The launch clock row counts from the clock's edge, which for a falling edge lies half a period in.
        set edge_time [expr {[[sta::find_clock [dict get $record launch_clock]] time [expr {[dict get $record launch_edge] eq "^" ? "rise" : "fall"}]] * 1e9}]
        dict set sums launch_clock [expr {$clock - $edge_time}]
    }
    # The setup requirement of the endpoint, as the path holds it: the capture clock's arrival with
    # the reconvergence credit, less the uncertainty and the required time (all in seconds here).
    set setup [expr {[$end margin] * 1e9}]
    set uncertainty [expr {([$end target_clk_arrival] + [$end check_crpr] - [$end margin] - [$end data_required_time]) * 1e9}]
    set kind [dict get $record end_kind]
    if {$kind ne "port"} { dict set sums $kind $setup }
    dict set sums arrival [lindex $arrivals end]
    dict set sums slack [get_property $end slack]
    dict set sums uncertainty $uncertainty
    return $sums
}

proc count_stages {record} {
    set counts [dict create]
    foreach arc [dict get $record arcs] { dict incr counts $arc }
    if {[dict get $record launch_kind] ne "port"} { dict incr counts [dict get $record launch_kind] }
    if {[dict get $record end_kind] ne "port"} { dict incr counts [dict get $record end_kind] }
    dict set counts launch_clock [dict get $record tree_cells]
    return $counts
}

set reference_scene [get_scenes func_$reference_corner]
proc select_paths {count args} {
    global reference_scene
    set chosen {}
    set skipped [dict create]
    foreach end [find_timing_paths -scenes $reference_scene -path_delay max -group_path_count $count \
                     -endpoint_path_count 1 -sort_by_slack {*}$args] {
        if {[$end check_role] ne "setup" || ![$end is_check] || [$end is_path_delay]} {
            dict incr skipped "[$end check_role][expr {[$end is_path_delay] ? " (path delay)" : ""}]"
            continue
        }
        if {[llength $chosen] < $count} { lappend chosen $end }
    }
    return [list $chosen $skipped]
}

lassign [select_paths $path_count] worst skipped
if {[llength $worst] < $path_count} { stage_fail "only [llength $worst] setup endpoints at func_$reference_corner, $path_count asked" }
set sram_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_insts [$inst getName] }
}
if {![llength $sram_insts]} { stage_fail "no SRAM macro in $db" }
lassign [select_paths $sram_count -from [get_cells $sram_insts]] from_sram from_skipped
lassign [select_paths $sram_count -to [get_cells $sram_insts]] to_sram to_skipped
if {![llength $from_sram] || ![llength $to_sram]} { stage_fail "no setup path from or to the SRAMs at func_$reference_corner" }
set sets [list worst $worst from_sram $from_sram to_sram $to_sram]
puts "FLOW-INFO chosen at func_$reference_corner: [llength $worst] worst setup endpoints (left out among the groups' worst: [expr {[dict size $skipped] ? $skipped : "none"}]), [llength $from_sram] from and [llength $to_sram] to the SRAMs"

set records [dict create]
dict for {name ends} $sets {
    set list {}
    foreach end $ends { lappend list [record_path $end] }
    dict set records $name $list
}

# TIMING
set classes {gate buffer flop sram wire scan_setup flop_setup sram_setup other_setup launch_clock}
set results [dict create]
set detail [expr {$detail_file eq "" ? "" : [open $detail_file w]}]
set uncertainties {}
foreach corner $order {
    set scene [get_scenes func_$corner]
    set corner_started [clock milliseconds]
    dict for {name list} $records {
        set index 0
        foreach record $list {
            incr index
            set sums [retime $scene $record $index]
            if {$corner eq $reference_corner && abs([dict get $sums slack] - [dict get $record slack]) > 1e-4} {
                stage_fail "path $index of $name: slack [dict get $sums slack] again at func_$corner against [dict get $record slack]"
            }
            lappend uncertainties [format %.4f [dict get $sums uncertainty]]
            foreach class $classes {
                if {![dict exists $sums $class]} continue
                set key [list $name $corner $class]
                dict set results $key [expr {([dict exists $results $key] ? [dict get $results $key] : 0.0) + [dict get $sums $class]}]
            }
            if {$detail ne ""} {
                puts $detail [join [list $name $index [dict get $signoff_name $corner] [dict get $record startpoint] [dict get $record endpoint] \
                    [format %.4f [dict get $sums slack]] {*}[lmap class $classes {format %.4f [expr {[dict exists $sums $class] ? [dict get $sums $class] : 0.0}]}]] \t]
            }
        }
    }
    puts "FLOW-INFO [dict get $signoff_name $corner]: $reported_arrivals clock arrivals read from reports so far; paths timed again in [expr {([clock milliseconds] - $corner_started) / 1000.0}] s"
}
if {$detail ne ""} { close $detail }
set uncertainties [lsort -unique $uncertainties]

# TABLE
set fh [open $out w]
puts $fh "# Delay by arc class on the same paths at each corner: $db, parasitics $spef_dir/CORNER.spef, func mode, CLK_PERIOD $::env(CLK_PERIOD) ns, [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]"
puts $fh "# Paths: worst = the [llength $worst] worst setup endpoints at [dict get $signoff_name $reference_corner] (one path each, slack [format %.3f [dict get [lindex [dict get $records worst] 0] slack]] to [format %.3f [dict get [lindex [dict get $records worst] end] slack]] ns);"
puts $fh "#   from_sram = the [llength $from_sram] worst setup endpoints of paths launched by the SRAMs, to_sram = the [llength $to_sram] worst SRAM input setup checks, at the same corner."
puts $fh "# Each path is timed again at every corner with -from, -rise/fall_through at each of its pins, -rise/fall_to; the timer's path must be the same pins and transitions."
puts $fh "# Classes: gate, buffer (buf clkbuf inv clkinv dly dlygate clkdlybuf), flop (clock to Q), sram (SRAM clock to dout, estimated views), wire (nets),"
puts $fh "#   scan_setup / flop_setup / sram_setup (setup at the endpoint: capture clock arrival + CRPR - uncertainty - required; uncertainty read back as [join $uncertainties ,] ns),"
puts $fh "#   launch_clock (clock edge to the launching cell's clock pin: port, tree cells and wires; not in buffer). Stages: cell arcs, nets, checks; tree cells for launch_clock."
puts $fh "# Delays as timed, with the SDC's derates (late 1.05; SRAM 1.10), the same at every corner. ratio_ref: against ss_100C_1v60 for the ss corners and tt,"
puts $fh "#   against ff_n40C_1v95 for the ff corners; ratio_tt: against tt_025C_1v80. Summed over all paths of the set."
puts $fh "# Worst max-delay slack of each scene in this session (ns): [join $worst_slacks {, }]"
puts $fh [format "%-10s %-20s %-13s %7s %11s %9s %-13s %9s" set corner class stages delay_ns ratio_ref ref ratio_tt]
dict for {name list} $records {
    set counts [dict create]
    foreach record $list {
        dict for {class n} [count_stages $record] { dict incr counts $class $n }
    }
    foreach corner $order {
        set reference [dict get $role_reference $corner]
        foreach class $classes {
            if {![dict exists $counts $class]} continue
            set value [dict get $results [list $name $corner $class]]
            set base [dict get $results [list $name $reference $class]]
            set typical [dict get $results [list $name typical $class]]
            puts $fh [format "%-10s %-20s %-13s %7d %11.3f %9.4f %-13s %9.4f" $name [dict get $signoff_name $corner] $class \
                [dict get $counts $class] $value [expr {$value / $base}] [dict get $signoff_name $reference] [expr {$value / $typical}]]
        }
        foreach class {gate buffer flop sram scan_setup flop_setup sram_setup} {
            if {![dict exists $counts $class]} { puts $fh [format "%-10s %-20s %-13s %7d %11s %9s %-13s %9s" $name [dict get $signoff_name $corner] $class 0 - - - -] }
        }
    }
}
close $fh
puts "FLOW-INFO table of [dict size $records] path sets at [llength $order] corners written to $out in [expr {([clock milliseconds] - $started) / 1000.0}] s"
