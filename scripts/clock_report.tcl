source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

set design_file [flow_input CHECK_INPUT $flow_dir/5_cts.odb]
if {[file extension $design_file] eq ".def"} {
    read_lefs
    read_def $design_file
} else {
    read_db $design_file
}
set block [ord::get_db_block]

# The functional mode alone, at every corner; the tree is the same in scan shift.
set mode_constraints [lrange $mode_constraints 0 1]
set ::clock_tree_built 1
read_scenes
set_wire_values

# PARASITICS
# A routed clock is extracted with the kit's rules for each RC corner, a placed one is estimated.
set routed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "CLOCK" || [$bterm getName] in {clk pclk}} {
        if {[[$bterm getNet] getWire] ne "NULL"} { set routed 1 }
    }
}
if {$routed} {
    extract_scenes [file rootname $design_file]_clock
} else {
    estimate_parasitics -placement
}

# LATENCIES
# Latency of the rising edge at a clock pin, midway between early and late, for one scene.
proc latency {scene pin clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

set failures 0
proc result {name passed detail} {
    global failures
    puts [format "CLOCK %-28s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    if {!$passed} { incr failures }
}

# LEVELS
# Cells from the port to a clock pin, clock gates counted, traced back through each driver's clock
# input: the input marked as a clock in the cell's view, or the only input of a buffer. A pin that
# cannot be traced to its port counts as untraced and fails the level check.
proc clock_input {inst} {
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $inputs {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

set net_levels [dict create]
proc net_level {net port} {
    global net_levels
    if {[dict exists $net_levels [$net getName]]} { return [dict get $net_levels [$net getName]] }
    set level ""
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
        set level 0
    } else {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne ""} {
            set input [clock_input $driver]
            if {$input ne "" && [$input getNet] ne "NULL"} {
                set above [net_level [$input getNet] $port]
                if {$above ne ""} { set level [expr {$above + 1}] }
            }
        }
    }
    dict set net_levels [$net getName] $level
    return $level
}

proc pin_levels {pins port} {
    set levels {}
    set untraced 0
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set level [expr {[$iterm getNet] eq "NULL" ? "" : [net_level [$iterm getNet] $port]}]
        if {$level eq ""} { incr untraced; continue }
        lappend levels $level
    }
    return [list $levels $untraced]
}

set report [open [file rootname $design_file]_clocks.rpt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set root_net [[$block findBTerm $port] getNet]
    set root_loads [$root_net getITermCount]
    set registers {}
    set macro_pins {}
    set seen [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[dict exists $seen [get_full_name $pin]]} continue
        dict set seen [get_full_name $pin] 1
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend macro_pins $pin
        } else {
            lappend registers $pin
        }
    }
    # A clock without a tree drives its registers straight from the port.
    result "$name tree" [expr {$root_loads <= 2}] "$port drives $root_loads pins, [llength $registers] register and [llength $macro_pins] macro clock pins"
    lassign [pin_levels $registers $port] register_levels untraced
    lassign [pin_levels $macro_pins $port] macro_levels macro_untraced
    incr untraced $macro_untraced
    set all_levels [concat $register_levels $macro_levels]
    if {[llength $register_levels]} {
        set level_text "registers [tcl::mathfunc::min {*}$register_levels] to [tcl::mathfunc::max {*}$register_levels] cells from $port"
    } else {
        set level_text "no register traced to $port"
    }
    if {[llength $macro_levels]} {
        append level_text ", macros [tcl::mathfunc::min {*}$macro_levels] to [tcl::mathfunc::max {*}$macro_levels]"
    }
    if {$untraced} { append level_text ", $untraced pins untraced" }

    foreach corner $corners {
        set scene func_$corner
        set values {}
        set missing 0
        foreach pin $registers {
            set value [latency $scene [get_full_name $pin] $name]
            if {$value eq ""} { incr missing; continue }
            lappend values $value
        }
        if {![llength $values]} {
            result "$name $corner latency" 0 "no register clock pin has an arrival"
            continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $report [format "%s %s registers %d latency min %.3f mean %.3f max %.3f spread %.3f" \
            $name $corner [llength $values] $low $mean $high [expr {$high - $low}]]
        result "$name $corner insertion" [expr {$low > 0.0 && !$missing}] \
            [format "registers %.3f to %.3f ns, mean %.3f, spread %.3f%s" $low $high $mean [expr {$high - $low}] \
                 [expr {$missing ? ", $missing without arrival" : ""}]]
        result "$name $corner register spread" [expr {$high - $low <= $clock_spread_limit}] \
            [format "%.3f ns against %.3f" [expr {$high - $low}] $clock_spread_limit]
        # The insertion target is a design aim of the levelled tree, reported beside the checks.
        puts [format "CLOCK %-28s %s  %.3f ns at the register mean against %.3f" "$name $corner insertion target" \
            [expr {$mean <= $clock_insertion_target ? "MET" : "MISSED"}] $mean $clock_insertion_target]
        puts $report "$name $corner levels $level_text"
        result "$name $corner levels" [expr {[llength $all_levels] && !$untraced && [tcl::mathfunc::max {*}$all_levels] <= $clock_level_limit}] \
            "$level_text, limit $clock_level_limit"

        set worst 0.0
        set worst_pin ""
        foreach pin $macro_pins {
            set value [latency $scene [get_full_name $pin] $name]
            if {$value eq ""} {
                set worst Inf
                set worst_pin [get_full_name $pin]
                continue
            }
            set offset [expr {$value - $mean}]
            puts $report [format "%s %s macro %s latency %.3f offset %+.3f" $name $corner [get_full_name $pin] $value $offset]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_pin [get_full_name $pin]
            }
        }
        if {[llength $macro_pins]} {
            result "$name $corner macro offset" [expr {abs($worst) <= $macro_offset_limit}] \
                [format "%d macro pins, worst %s at %+.3f ns from the register mean, limit %.3f" \
                     [llength $macro_pins] $worst_pin $worst $macro_offset_limit]
        }
    }
}
close $report

foreach corner $corners {
    puts "CLOCK skew at $corner"
    report_clock_skew -scenes func_$corner -digits 3
    report_clock_latency -scenes func_$corner -digits 3
}

if {$failures} {
    puts "CLOCK report: $failures checks failed"
    exit 1
}
puts "CLOCK report: all checks passed"
exit 0
