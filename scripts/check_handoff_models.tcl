proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc fail {message} {
    puts "HANDOFF-MODEL FAIL $message"
    exit 1
}

set view [input CHECK_VIEW]
set corner [input CHECK_CORNER]
set top [input CHECK_TOP]
set budgets [input CHECK_SDC]
set work [input CHECK_DIR]
set wrapper $work/${top}_wrapper_$corner.v
set netlist_figures $work/ports_${corner}_netlist.txt
file mkdir $work
foreach file [concat [input CHECK_LIBERTY] $budgets] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# CORNER
# The netlist is timed with the views of the corner's cells (the sign-off name without its RC
# suffix), and the model must be the one written for the corner.
if {$view eq "netlist"} {
    set cells_corner [regsub {_rc(min|max)$} $corner {}]
    foreach library [input CHECK_LIBERTY] {
        if {![regexp "_${cells_corner}\[_.\]" [file tail $library]]} {
            fail "$library is no view of $cells_corner, the cells of $corner"
        }
    }
} elseif {$view eq "model"} {
    set fh [open [lindex [input CHECK_LIBERTY] 0]]
    set head [read $fh 4096]
    close $fh
    if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $head -> library_name] || $library_name ne "${top}_$corner"} {
        fail "[lindex [input CHECK_LIBERTY] 0] is not the model ${top}_$corner"
    }
}

# VIEWS
# The routed netlist with its parasitics, or the model alone in a wrapper with the same ports.
foreach library [input CHECK_LIBERTY] { read_liberty $library }
if {$view eq "netlist"} {
    read_verilog [input CHECK_NETLIST]
    link_design $top
    read_spef [input CHECK_SPEF]
} elseif {$view eq "model"} {
    if {![file readable $wrapper]} { fail "no wrapper; time the netlist first" }
    read_verilog $wrapper
    link_design ${top}_wrapper
} else {
    fail "no view $view"
}

# PORT BUDGETS
# The budgets count from the clock ports, since the model has no register to refer to. Derates
# on the block's own cells are left out of the model's session. The global derates stay, since
# the parent's timer applies its own to the model's arcs like to any cell.
set fh [open $budgets]
set text [read $fh]
close $fh
regsub -all {\s-reference_pin\s+\[get_pins\s+(\{[^\}]*\}|\S+)\]} $text {} text
if {[string first -reference_pin $text] >= 0} { fail "a -reference_pin in $budgets is not of the form -reference_pin \[get_pins PIN\]" }
if {$view eq "model"} {
    regsub -all -line {^\s*set_timing_derate\s.*\[get_.*$} $text {} text
}

# RESET PORTS
# A Liberty model cannot hold a reset port's latency-free max-delay, so the port is compared as a
# model represents it, by the clocked recovery and removal checks of the registers it reaches.
# Both sessions drop the port's max-delay and hold false path, and the netlist session puts them
# back afterwards to report the bound's slack.
proc port_names {pattern} {
    set found [get_ports -quiet [string trim $pattern "{}"]]
    if {![llength $found]} { fail "no port matches $pattern" }
    lmap port $found { get_full_name $port }
}

if {[regexp -line {\\\s*$} $text]} { fail "$budgets continues a line, which the reset ports are not searched across" }
set resets {}
set lines [split $text \n]
foreach line $lines {
    if {![regexp {^\s*set_max_delay\s.*-ignore_clock_latency.*\[get_ports\s} $line]} continue
    if {![regexp {^\s*set_max_delay\s+-ignore_clock_latency\s+(\S+)\s+-from\s+\[get_ports\s+(\{[^\}]*\}|[^\s\]]+)\]\s*$} $line -> limit pattern]
        || ![string is double -strict $limit]} {
        fail "cannot read the reset bound in: $line"
    }
    foreach name [port_names $pattern] {
        if {[dict exists $resets $name]} { fail "$name has two latency-free bounds in $budgets" }
        dict set resets $name $limit
    }
}

set bounds {}
set kept {}
foreach line $lines {
    set exception [regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $line]
    set named {}
    if {$exception} {
        foreach {-> pattern} [regexp -all -inline {\[get_ports\s+(\{[^\}]*\}|[^\s\]]+)\]} $line] {
            set named [concat $named [port_names $pattern]]
        }
    }
    set touched [lmap name $named { if {![dict exists $resets $name]} continue; set name }]
    if {![llength $touched]} {
        lappend kept $line
        continue
    }
    set reset_bound [regexp {^\s*set_max_delay\s+-ignore_clock_latency\s+\S+\s+-from\s+\[get_ports\s+[^\]]+\]\s*$} $line]
    set reset_hold [regexp {^\s*set_false_path\s+-hold\s+-from\s+\[get_ports\s+[^\]]+\]\s*$} $line]
    if {!($reset_bound || $reset_hold) || [llength $touched] != [llength $named]} {
        fail "cannot tell how this applies to the reset ports [join $touched {, }]: $line"
    }
    lappend bounds $line
}
set text [join $kept \n]
set copy $work/budgets_${corner}_$view.sdc
set fh [open $copy w]
puts $fh $text
close $fh

# Every query must match, and the copy must read without a warning in either timer's form.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::handoff_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [linsert $args 0 ::handoff_QUERY]]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
sta::redirect_string_begin
set failed [catch { read_sdc $copy } message]
set messages [sta::redirect_string_end]
foreach query $queries {
    rename ::$query {}
    rename ::handoff_$query ::$query
}
if {$failed} { fail "reading $copy: $message" }
foreach item $unmatched { puts "HANDOFF-MODEL unmatched: $item" }
if {[llength $unmatched]} { fail "[llength $unmatched] queries in $copy match nothing" }
set warnings [regexp -all -inline -line {^(?:Warning|Error|\[WARNING|\[ERROR).*$} $messages]
foreach line $warnings { puts "HANDOFF-MODEL $line" }
if {[llength $warnings]} { fail "$copy is read with [llength $warnings] warnings" }

# PORT FIGURES
# Times are taken from the active clock edge at the clock port, so they do not depend on the
# budgets: input setup and hold times, and the latest and earliest output arrival.
proc worst_path {args} {
    lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0
}

proc port_start {path} {
    get_property [lindex [get_property $path points] 0] arrival
}

proc capture_edge {path} {
    if {[$path is_path_delay]} { return [sta::time_sta_ui [expr {[$path data_required_time] + [$path margin]}]] }
    return [get_property [$path target_clk] period]
}

proc figures {} {
    set found {}
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        if {[get_property $port direction] eq "input"} {
            set path [worst_path -from $port -path_delay max]
            if {$path ne ""} {
                set arrival [sta::time_sta_ui [$path data_arrival_time]]
                set required [sta::time_sta_ui [$path data_required_time]]
                set edge [capture_edge $path]
                dict set found $name setup [expr {$arrival - [port_start $path] + $edge - $required}]
                if {![$path is_path_delay]} { dict set found $name clock [get_property [$path target_clk] name] }
            }
            set path [worst_path -from $port -path_delay min]
            if {$path ne ""} {
                set arrival [sta::time_sta_ui [$path data_arrival_time]]
                set required [sta::time_sta_ui [$path data_required_time]]
                dict set found $name hold [expr {$required - ($arrival - [port_start $path])}]
            }
        } else {
            foreach {side delay} {output_max max output_min min} {
                set path [worst_path -to $port -path_delay $delay]
                if {$path ne ""} { dict set found $name $side [sta::time_sta_ui [$path data_arrival_time]] }
            }
        }
    }
    return $found
}

set ports [lmap port [get_ports *] { list [get_full_name $port] [get_property $port direction] }]
set found [figures]

if {$view eq "netlist"} {
    # Reset bounds as the SDC has them, for their slack alone.
    set bound_copy $work/reset_bounds_$corner.sdc
    set fh [open $bound_copy w]
    puts $fh [join $bounds \n]
    close $fh
    sta::redirect_string_begin
    set failed [catch { read_sdc $bound_copy } message]
    set messages [sta::redirect_string_end]
    if {$failed} { fail "reading $bound_copy: $message" }
    if {[regexp -line {^(?:Warning|Error|\[WARNING|\[ERROR).*$} $messages line]} { fail "reading $bound_copy: $line" }
    set reset_slacks {}
    dict for {name limit} $resets {
        set path [worst_path -from [get_ports $name] -path_delay max]
        if {$path eq "" || ![$path is_path_delay]} { fail "no path from $name under its bound of $limit ns" }
        set slack [expr {[sta::time_sta_ui [$path data_required_time]] - [sta::time_sta_ui [$path data_arrival_time]]}]
        dict set reset_slacks $name [list $limit $slack]
    }

    set fh [open $netlist_figures w]
    puts $fh [list ports $ports figures $found resets $reset_slacks]
    close $fh

    # The wrapper gives the model the netlist's ports, buses whole.
    set buses {}
    foreach item $ports {
        lassign $item name direction
        if {![regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
            set base $name
            set bit ""
        }
        dict lappend buses [list $base $direction] $bit
    }
    set fh [open $wrapper w]
    puts $fh "module ${top}_wrapper ([join [lmap key [dict keys $buses] { lindex $key 0 }] {, }]);"
    dict for {key bits} $buses {
        lassign $key base direction
        if {$direction ni {input output}} { fail "$base is an $direction port" }
        set range [expr {[lindex $bits 0] eq "" ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "}]
        puts $fh "  $direction $range$base;"
    }
    puts $fh "  $top u_block ([join [lmap key [dict keys $buses] { format {.%s(%s)} [lindex $key 0] [lindex $key 0] }] {, }]);"
    puts $fh "endmodule"
    close $fh
    if {![dict size $found]} { fail "no port of the netlist is timed at $corner" }
    puts "HANDOFF-MODEL PASS netlist at $corner: [dict size $found] ports timed, figures in $netlist_figures"
    exit 0
}

# COMPARE
# Every port of the netlist must be a pin of the model, and every figure of either session must
# be found in the other, within the larger of the relative and absolute limits.
if {![file readable $netlist_figures]} { fail "no figures of the netlist at $corner" }
set fh [open $netlist_figures]
set reference [read $fh]
close $fh
if {![dict exists $reference resets]} { fail "the netlist figures at $corner have no reset bounds" }
set reference_ports [dict get $reference ports]
set reference_found [dict get $reference figures]
set reference_resets [dict get $reference resets]
if {[lsort [dict keys $reference_resets]] ne [lsort [dict keys $resets]]} {
    fail "reset ports differ between the sessions: [dict keys $reference_resets] against [dict keys $resets]"
}
set relative [expr {[input CHECK_TOLERANCE_PCT] / 100.0}]
set absolute [input CHECK_TOLERANCE_NS]
set failures 0
set checked 0
set worst {0 "" "" 0 0}
set model_cell [lindex [get_cells u_block] 0]
set model_pins [lmap pin [get_pins -of_objects $model_cell] { lindex [split [get_full_name $pin] /] end }]
foreach item $reference_ports {
    set name [lindex $item 0]
    if {$name ni $model_pins} {
        puts "HANDOFF-MODEL $corner $name: not a pin of the model"
        incr failures
    }
}
foreach pin $model_pins {
    if {$pin ni [lmap item $reference_ports { lindex $item 0 }]} {
        puts "HANDOFF-MODEL $corner $pin: a pin of the model only"
        incr failures
    }
}
set names [lsort -unique [concat [dict keys $reference_found] [dict keys $found]]]
foreach name $names {
    foreach side {setup hold output_max output_min} {
        set in_netlist [dict exists $reference_found $name $side]
        set in_model [dict exists $found $name $side]
        if {!$in_netlist && !$in_model} continue
        set reset [dict exists $resets $name]
        if {$reset} {
            set label [dict get {setup recovery hold removal} $side]
            set clock "its clock"
            foreach figures [list $found $reference_found] {
                if {[dict exists $figures $name clock]} { set clock [dict get $figures $name clock] }
            }
            set note ", reset port compared as clocked recovery/removal against $clock"
        } else {
            set label $side
            set note ""
        }
        if {!$in_netlist || !$in_model} {
            puts [format "HANDOFF-MODEL %s %-20s %-10s no figure in the %s FAIL%s" $corner $name $label \
                [expr {$in_netlist ? "model" : "netlist"}] $note]
            incr failures
            continue
        }
        set expected [dict get $reference_found $name $side]
        set actual [dict get $found $name $side]
        set limit [expr {max($absolute, $relative * abs($expected))}]
        set difference [expr {abs($actual - $expected)}]
        incr checked
        if {$difference / $limit > [lindex $worst 0]} { set worst [list [expr {$difference / $limit}] $name $side $difference $limit] }
        if {$difference > $limit} {
            incr failures
            set verdict FAIL
        } else {
            set verdict PASS
        }
        if {$reset || $verdict eq "FAIL" || [info exists ::env(CHECK_VERBOSE)]} {
            puts [format "HANDOFF-MODEL %s %-20s %-10s model %8.3f ns, netlist %8.3f, difference %.3f (at most %.3f) %s%s" \
                $corner $name $label $actual $expected $difference $limit $verdict $note]
        }
    }
}
dict for {name bound} $reference_resets {
    lassign $bound limit slack
    puts [format "HANDOFF-MODEL %s %-20s max-delay %.3f ns without clock latency, netlist slack %.3f ns, a bound that is not in the model and that the parent applies from the hand-off SDC" \
        $corner $name $limit $slack]
}
if {!$checked} { fail "no port figure to compare at $corner" }
lassign $worst ratio name side difference limit
puts [format "HANDOFF-MODEL %s closest to its limit: %s %s, difference %.3f ns (at most %.3f)" $corner $name $side $difference $limit]
if {$failures} { fail "$failures of the model's port figures at $corner are off or missing" }
puts "HANDOFF-MODEL PASS $corner: $checked figures of [llength $names] ports within [expr {$relative * 100}]% or $absolute ns, [dict size $resets] reset ports as clocked recovery/removal"
