package require json

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc fail {message} {
    puts "HANDOFF-SDC FAIL $message"
    exit 1
}

set mode [input CHECK_MODE]
set corner [input CHECK_CORNER]
set sdc [input CHECK_SDC]
set report [input CHECK_REPORT]
set layout [input CHECK_LAYOUT]
set tolerance_pct [input CHECK_TOLERANCE_PCT]
set spef_tolerance_pct [input CHECK_SPEF_TOLERANCE_PCT]
foreach file [concat [input CHECK_LIBERTY] [input CHECK_NETLIST] [input CHECK_SPEF] $sdc $report $layout] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# CORNER
# The views must be the corner's: every Liberty file is named by the corner of its cells (the
# sign-off name without its RC suffix), and the SPEF holds the wire capacitance that sign-off
# extracted at the corner, which tells the RC corners apart (some 10% between them) where the
# slacks alone do not, as at the fast corners.
set cells_corner [regsub {_rc(min|max)$} $corner {}]
foreach library [input CHECK_LIBERTY] {
    if {![regexp "_${cells_corner}\[_.\]" [file tail $library]]} {
        fail "$library is no view of $cells_corner, the cells of $corner"
    }
}
proc spef_wire_capacitance {file} {
    set fh [open $file]
    set total 0.0
    set unit ""
    while {[gets $fh line] >= 0} {
        if {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> cap]} {
            set total [expr {$total + $cap}]
        } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value scale]} {
            set scales {PF 1.0 FF 1e-3 NF 1e3}
            if {![dict exists $scales [string toupper $scale]]} { fail "$file gives capacitance in $scale" }
            set unit [expr {$value * [dict get $scales [string toupper $scale]]}]
        }
    }
    close $fh
    if {$unit eq ""} { fail "$file has no *C_UNIT" }
    return [expr {$total * $unit}]
}

# SIGN-OFF FIGURES
# The report must be of the layout that the views were written from.
set fh [open $report]
set signoff [json::json2dict [read $fh]]
close $fh
if {![dict exists $signoff inputs $layout]} { fail "$report was not made from $layout" }
if {[lindex [exec sha256sum $layout] 0] ne [dict get $signoff inputs $layout]} {
    fail "$layout changed after the sign-off of $report"
}
set expected {}
foreach side {setup hold} {
    set key ${side}_slack_${mode}_${corner}_ns
    if {![dict exists $signoff figures $key]} { fail "$report has no $key" }
    dict set expected $side [dict get $signoff figures $key]
}
if {![dict exists $signoff figures period_ns]} { fail "$report has no period_ns" }
set limit [expr {[dict get $signoff figures period_ns] * $tolerance_pct / 100.0}]

set key wire_capacitance_${corner}_pf
if {![dict exists $signoff figures $key]} { fail "$report has no $key" }
set signoff_capacitance [dict get $signoff figures $key]
set spef_capacitance [spef_wire_capacitance [input CHECK_SPEF]]
set difference [expr {abs($spef_capacitance - $signoff_capacitance)}]
set spef_limit [expr {$signoff_capacitance * $spef_tolerance_pct / 100.0}]
puts [format "HANDOFF-SDC %-5s %-18s wire capacitance %.3f pF in %s, sign-off %.3f, difference %.3f (at most %.3f) %s" \
    $mode $corner $spef_capacitance [file tail [input CHECK_SPEF]] $signoff_capacitance $difference $spef_limit \
    [expr {$difference <= $spef_limit ? "PASS" : "FAIL"}]]
if {$difference > $spef_limit} { fail "[input CHECK_SPEF] is not the parasitics that sign-off extracted at $corner" }

# PLAIN SDC
# The file runs in an interpreter that knows only SDC commands, so a variable, a condition, a
# sourced file or a procedure of some tool stops it. No argument may be a path on this machine.
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_clock_latency
    set_clock_transition set_clock_groups set_clock_sense set_sense set_case_analysis set_driving_cell
    set_drive set_input_transition set_load set_timing_derate set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_max_transition
    set_max_capacitance set_max_fanout set_disable_timing set_ideal_network set_units
    set_min_pulse_width set_clock_gating_check set_logic_zero set_logic_one
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_clocks all_inputs all_outputs all_registers current_design
}
proc plain_command {command args} {
    foreach word $args {
        if {[regexp {^[/~]} $word]} { error "$command names the path $word" }
    }
    return ""
}
set fh [open $sdc]
set text [read $fh]
close $fh
set plain [interp create -safe]
foreach command [$plain eval { info commands }] { $plain hide $command }
foreach command $sdc_commands { $plain alias $command plain_command $command }
set command ""
set number 0
foreach line [split $text \n] {
    incr number
    if {$command eq ""} { set start $number }
    append command $line \n
    if {![info complete $command]} continue
    if {[catch { $plain eval $command } message]} { fail "$sdc is not plain SDC at line $start: $message" }
    set command ""
}
if {[string trim $command] ne ""} { fail "$sdc ends inside a command" }
interp delete $plain
if {[string first "{*}" $text] >= 0} { fail "$sdc expands a list with {*}" }

# VIEWS
foreach library [input CHECK_LIBERTY] { read_liberty $library }
read_verilog [input CHECK_NETLIST]
link_design [input CHECK_TOP]
read_spef [input CHECK_SPEF]

# Every object query must match, and the SDC must read without a warning. The timer only warns
# on a pattern or a clock that finds nothing, so the queries are wrapped and its messages kept.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
    rename ::$query ::handoff_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [linsert $args 0 ::handoff_QUERY]]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } message]
set messages [sta::redirect_string_end]
foreach query $queries {
    rename ::$query {}
    rename ::handoff_$query ::$query
}
if {$failed} { fail "reading $sdc: $message" }
foreach item $unmatched { puts "HANDOFF-SDC unmatched: $item" }
if {[llength $unmatched]} { fail "[llength $unmatched] queries in $sdc match nothing" }
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
foreach line $warnings { puts "HANDOFF-SDC $line" }
if {[llength $warnings]} { fail "$sdc is read with [llength $warnings] warnings" }

# SLACK
set failures 0
foreach {side delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { fail "no $side path in $mode at $corner" }
    set slack [get_property $path slack]
    set reference [dict get $expected $side]
    set difference [expr {abs($slack - $reference)}]
    set verdict [expr {$difference <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "HANDOFF-SDC %-5s %-18s %-5s %8.3f ns, sign-off %8.3f, difference %.3f (at most %.3f) %s" \
        $mode $corner $side $slack $reference $difference $limit $verdict]
}
if {$failures} { fail "$failures slacks of $sdc differ from sign-off" }
puts "HANDOFF-SDC PASS $mode $corner"
