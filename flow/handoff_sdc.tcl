source flow/settings.tcl
source flow/load.tcl
set_thread_count [flow_input THREADS $threads]

set handoff_dir [flow_input HANDOFF_DIR build/handoff]
set mode [flow_input HANDOFF_MODE func]
if {![dict exists $mode_constraints $mode]} { stage_fail "no mode $mode" }
set source_sdc [dict get $mode_constraints $mode]
set output [flow_input HANDOFF_SDC $handoff_dir/$mode.sdc]
read_db $flow_dir/8_eco.odb

# MEAN ARRIVAL
# Every sign-off corner that the SDC is checked at shares the session, each with its cells and
# SRAM views and the extracted wires of its RC corner, so that the reference pin is the register
# nearest the mean clock arrival at all seven corners at once. Sign-off times each corner in a
# session of its own and takes the register nearest that corner's mean; the hand-off SDC holds
# one pin for all of them. The flow's corners name their library key and RC corner
# (flow/settings.tcl); the typical corner, which no stage times, takes the typical libraries
# and nominal RC.
set handoff_corners [dict create]
foreach flow_corner $corners {
    dict set handoff_corners [dict get $corner_signoff_name $flow_corner] \
        [list [dict get $corner_cells $flow_corner] [dict get $corner_rc $flow_corner]]
}
dict set handoff_corners tt_025C_1v80 {typical nom}
set read {}
dict for {corner key} $handoff_corners {
    lassign $key cells rc
    if {![file readable $handoff_dir/${design}_$rc.spef]} { stage_fail "no parasitics $handoff_dir/${design}_$rc.spef for $corner" }
    if {$cells in $read} continue
    lappend read $cells
    read_liberty $cell_lib($cells)
    foreach name $memories { read_liberty $memory_lib($name,$cells) }
}
set ::clock_tree_built 1
read_constraints $source_sdc $mode
dict for {corner key} $handoff_corners {
    lassign $key cells rc
    set libraries [list $cell_lib($cells)]
    foreach name $memories { lappend libraries $memory_lib($name,$cells) }
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
    read_spef -corner ${mode}_$corner $handoff_dir/${design}_$rc.spef
}
puts "FLOW-INFO mean arrivals over [dict size $handoff_corners] corners: [dict keys $handoff_corners]"
if {[info commands ::at_mean_arrival] eq ""} { stage_fail "$source_sdc defines no at_mean_arrival" }

set resolved [dict create]
proc resolve_arrival {clock} {
    global resolved
    if {![dict exists $resolved $clock]} {
        set words [::at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} { stage_fail "$clock has no propagated tree to take a mean arrival from" }
        set pin [get_full_name [lindex $words $at+1]]
        puts "FLOW-INFO mean arrival of $clock at $pin"
        dict set resolved $clock [list -clock $clock -reference_pin [query_text get_pins $pin]]
    }
    return [dict get $resolved $clock]
}

# FLAT COPY
# The SDC runs once more in an interpreter of its own, where every constraint is recorded with
# its source line and every object query returns its own text. The copy holds no variable,
# expansion, condition or sourced file, only the commands as they were given.
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_clock_latency
    set_clock_transition set_clock_groups set_clock_sense set_sense set_case_analysis set_driving_cell
    set_drive set_input_transition set_load set_timing_derate set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_max_transition
    set_max_capacitance set_max_fanout set_disable_timing set_ideal_network set_units
    set_min_pulse_width set_clock_gating_check set_logic_zero set_logic_one
}
set sdc_queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_clocks all_inputs all_outputs all_registers current_design
}
set tokens [dict create]
set records {}

proc sdc_word {word} {
    global tokens
    if {[dict exists $tokens $word]} { return $word }
    dict for {token unused} $tokens {
        if {[string first $token $word] >= 0} { stage_fail "an object query inside a list: $word" }
    }
    if {[regexp {^[A-Za-z0-9_.:*/+-]+$} $word]} { return $word }
    if {[string match {*[{}\\]*} $word]} { stage_fail "no plain form for the word $word" }
    return "{$word}"
}

proc query_text {query args} {
    global tokens
    set text "\[[join [concat $query [lmap word $args { sdc_word $word }]]]\]"
    dict set tokens $text 1
    return $text
}

proc record_command {command words frame} {
    global records source_sdc
    set line 0
    if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq [file normalize $source_sdc]} {
        set line [dict get $frame line]
    }
    lappend records [list $line [join [concat $command [lmap word $words { sdc_word $word }]]]]
    return ""
}

# Files outside the repository are not read. at_mean_arrival is the only procedure the SDC may
# take from them, and it is resolved above.
proc read_nested {file} {
    global reader
    set path [file normalize $file]
    if {[string first [pwd]/ $path] != 0} {
        puts "FLOW-INFO left out: source $file"
        return ""
    }
    $reader eval [list sdc_source $file]
}

set reader [interp create]
$reader eval { set ::clock_tree_built 1; rename source sdc_source }
$reader alias source read_nested
$reader alias record record_command
$reader alias at_mean_arrival resolve_arrival
foreach query $sdc_queries { $reader alias $query query_text $query }
foreach command $sdc_commands {
    $reader eval [list proc $command {args} "record $command \$args \[info frame -1\]"]
}
if {[catch { $reader eval [list sdc_source $source_sdc] } message]} {
    stage_fail "replaying $source_sdc: $message"
}
if {![llength $records]} { stage_fail "$source_sdc gave no constraint" }
interp delete $reader

# WRITE
# Comments and blank lines of the source go with the next command. A comment on a condition
# describes the condition, which the copy no longer has, and is dropped.
set fh [open $source_sdc]
set lines [split [read $fh] \n]
close $fh
set kept {}
set block {}
foreach text $lines {
    if {[regexp {^\s*#} $text]} {
        lappend block $text
        continue
    }
    if {[regexp {^\s*if\s} $text]} { set block [lmap unused $block { list }] }
    lappend kept {*}$block $text
    set block {}
}
lappend kept {*}$block

set fh [open $output.new w]
set previous 0
set blank 1
foreach record $records {
    lassign $record line text
    if {$line > $previous} {
        foreach source_line [lrange $kept $previous [expr {$line - 2}]] {
            if {[regexp {^\s*#} $source_line]} {
                puts $fh $source_line
                set blank 0
            } elseif {[string trim $source_line] eq "" && !$blank} {
                puts $fh ""
                set blank 1
            }
        }
        set previous $line
    }
    puts $fh $text
    set blank 0
}
close $fh
file rename -force $output.new $output
puts "FLOW-INFO wrote $output: [llength $records] constraints, mean arrivals [dict keys $resolved]"
