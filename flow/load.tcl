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
proc read_constraints {} {
    global sdc_file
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
    set failed [catch {read_sdc $sdc_file} message]
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query {}
        rename ::flow_$query ::$query
    }
    if {$failed} { stage_fail "reading $sdc_file: $message" }
    foreach item $::unmatched { puts "FLOW-UNMATCHED $item" }
    if {[llength $::unmatched]} {
        stage_fail "[llength $::unmatched] constraint queries in $sdc_file match nothing"
    }
}

proc set_wire_values {} {
    global wire_layer_signal wire_layer_clock dont_use
    set_wire_rc -signal -layer $wire_layer_signal
    set_wire_rc -clock -layer $wire_layer_clock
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
