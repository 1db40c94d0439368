#!/usr/bin/env tclsh

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh flow/check_memories.tcl TECH_TCL NETLIST.."
    exit 1
}
set netlists [lassign $argv tech_tcl]

proc fail {message} {
    puts stderr "check_memories: $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

if {[catch {source $tech_tcl} message]} { fail "cannot read the view list $tech_tcl: $message" }

# KNOWN CELLS
set known {}
foreach lef $cell_lefs {
    foreach {- name} [regexp -all -inline -line {^\s*MACRO\s+(\S+)} [read_file $lef]] { dict set known $name cell }
}
if {[dict size $known] < 100} { fail "too few standard cells in $cell_lefs" }
foreach name $memories { dict set known $name memory }

# INSTANCES
set keywords {module endmodule input output inout wire reg logic assign supply0 supply1 tri wand wor parameter localparam defparam specify}
set failures 0
foreach netlist $netlists {
    set text [regsub -all {//[^\n]*|/\*.*?\*/} [read_file $netlist] " "]
    set modules [lmap {- name} [regexp -all -inline {\mmodule\s+(\\\S+|[A-Za-z_][\w$]*)} $text] { set name }]
    if {![llength $modules]} { fail "$netlist holds no module" }

    set masters {}
    foreach statement [split $text ";"] {
        if {[regexp {^\s*([A-Za-z_][\w$]*)\s*(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(} $statement -> master]} {
            if {$master ni $keywords} { dict incr masters $master }
        }
    }

    set memory_count 0
    dict for {master count} $masters {
        if {$master in $modules} continue
        if {$master in $withdrawn_memories} {
            puts stderr "check_memories: $netlist: $count instance(s) of $master, which the memory list leaves out"
            incr failures
        } elseif {![dict exists $known $master]} {
            puts stderr "check_memories: $netlist: $count instance(s) of $master, which is neither a cell of the kit nor on the memory list"
            incr failures
        } elseif {[dict get $known $master] eq "memory"} {
            incr memory_count $count
            puts "check_memories: $netlist: $count x $master"
        }
    }
    foreach name $withdrawn_memories {
        if {[regexp "\\m$name\\M" $text] && ![dict exists $masters $name]} {
            puts stderr "check_memories: $netlist names $name, which the memory list leaves out"
            incr failures
        }
    }
    puts "check_memories: $netlist: $memory_count memory instance(s), [dict size $masters] masters"
}

if {$failures} { fail "$failures fault(s)" }
puts "check_memories: pass"
