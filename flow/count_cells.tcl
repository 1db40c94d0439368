#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh flow/count_cells.tcl TECH_TCL NETLIST"
    exit 1
}
lassign $argv tech_tcl netlist

proc read_file {path} {
    if {![file readable $path]} {
        puts stderr "count_cells: cannot read $path"
        exit 1
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

source $tech_tcl

# CELL AREAS
set area {}
foreach lef [concat $cell_lefs [lmap name $memories { set memory_lef($name) }]] {
    set master ""
    foreach line [split [read_file $lef] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} continue
        if {$master ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            dict set area $master [expr {$width * $height}]
            set master ""
        }
    }
}

# INSTANCES BY UNIT
# A unit is the path of a cell down to its first instance (u_*), so that the processing element and
# the bank of one lane count apart although both stand in the same generate block.
set keys {cells registers buffers logic macros area}
set text [regsub -all {//[^\n]*|/\*.*?\*/} [read_file $netlist] " "]
foreach {- master name} [regexp -all -inline {(?:^|;)\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    set path [split [string trimleft $name \\] .]
    set unit "(top)"
    for {set level 0} {$level < [llength $path] - 1} {incr level} {
        set unit [join [lrange $path 0 $level] .]
        if {[string match u_* [lindex $path $level]]} break
    }
    set kind logic
    if {[regexp {__(s?e?df|dl)} $master]} { set kind registers }
    if {[regexp {__(buf|clkbuf|inv|clkinv)_} $master]} { set kind buffers }
    if {[regexp {^sky130_sram_} $master]} { set kind macros }
    if {![dict exists $area $master]} {
        puts stderr "count_cells: no LEF size for $master"
        exit 1
    }
    foreach key $keys {
        if {![info exists count($unit,$key)]} { set count($unit,$key) 0 }
        if {![info exists count(total,$key)]} { set count(total,$key) 0 }
    }
    foreach key [list cells $kind] {
        incr count($unit,$key)
        incr count(total,$key)
    }
    set count($unit,area) [expr {$count($unit,area) + [dict get $area $master]}]
    set count(total,area) [expr {$count(total,area) + [dict get $area $master]}]
}
if {![info exists count(total,cells)]} {
    puts stderr "count_cells: $netlist holds no cell of the kit"
    exit 1
}

set format "%-28s %8s %9s %8s %8s %7s %12s"
puts [format $format unit {*}[lreplace $keys end end area_um2]]
set units [lsort -dictionary [lsearch -all -inline -not [lsort -unique [lmap key [array names count] { lindex [split $key ,] 0 }]] total]]
foreach unit [concat $units total] {
    puts [format $format $unit {*}[lmap key $keys { format [expr {$key eq "area" ? "%.1f" : "%d"}] $count($unit,$key) }]]
}
