#!/usr/bin/env tclsh

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/tech_setup.tcl OUT_DIR"
    exit 2
}
set out_dir [lindex $argv 0]

if {[info exists env(PDK_ROOT)]} {
    set pdk_root $env(PDK_ROOT)
} else {
    set pdk_root /opt/pdk
}
set kit $pdk_root/sky130A
set cell_dir $kit/libs.ref/sky130_fd_sc_hd
set sram_dir $kit/libs.ref/sky130_sram_macros

proc fail {message} {
    puts stderr "tech_setup: $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    file mkdir [file dirname $path]
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# STANDARD CELLS
set cell_tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lefs [list $cell_dir/lef/sky130_fd_sc_hd.lef $cell_dir/lef/sky130_ef_sc_hd.lef]
set cell_lib(typical) $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set cell_lib(slow) $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set cell_lib(fast) $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
# The far ends of the kit's temperature range at the same voltages: at 1.60 V the cells are
# slower cold than hot, and at 1.95 V the two ends move edges apart.
set cell_lib(cold) $cell_dir/lib/sky130_fd_sc_hd__ss_n40C_1v60.lib
set cell_lib(hot) $cell_dir/lib/sky130_fd_sc_hd__ff_100C_1v95.lib
set cell_gds $cell_dir/gds/sky130_fd_sc_hd.gds
set library_corners {slow cold fast hot}
foreach path [concat $cell_tech_lef $cell_lefs $cell_lib(typical) $cell_lib(slow) $cell_lib(fast) $cell_lib(cold) $cell_lib(hot) $cell_gds] {
    if {![file readable $path]} { fail "the kit lacks $path" }
}

# MEMORY LIST
# The 512x32 shape is withdrawn by the memory release. The older 256x32 macro is left out
# because the pin names of its Liberty do not match those of its LEF.
set withdrawn [dict create \
    sky130_sram_2kbyte_1rw1r_32x512_8 "withdrawn by the memory release" \
    sram_1rw1r_32_256_8_sky130 "Liberty pin names do not match the LEF"]

set memories {}
foreach lef [lsort [glob -nocomplain -directory $sram_dir/lef *.lef]] {
    set name [file rootname [file tail $lef]]
    if {[dict exists $withdrawn $name]} continue
    set lib [glob -nocomplain $sram_dir/lib/${name}_TT_1p8V_25C.lib]
    if {[llength $lib] != 1} { fail "$name has no typical Liberty" }
    foreach view [list $sram_dir/gds/$name.gds $sram_dir/verilog/$name.v] {
        if {![file readable $view]} { fail "$name has no [file extension $view] view" }
    }
    lappend memories $name
}
if {![llength $memories]} { fail "no usable SRAM macro in $sram_dir" }

# LIBERTY READING
proc group_end {text open} {
    set depth 0
    set position $open
    while {[regexp -start $position -indices {[{}]} $text match]} {
        set position [lindex $match 0]
        if {[string index $text $position] eq "\{"} {
            incr depth
        } else {
            incr depth -1
            if {$depth == 0} { return $position }
        }
        incr position
    }
    fail "unbalanced braces"
}

# Body of the first group 'kind (name) { .. }' in text, or "" when there is none.
proc group_body {text kind name} {
    set pattern "(^|\[^a-z_\])${kind}\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $name]\"?\\s*\\)\\s*\\x7b"
    if {![regexp -indices $pattern $text match]} { return "" }
    set open [expr {[lindex $match 1]}]
    return [string range $text $open+1 [group_end $text $open]-1]
}

proc timing_groups {pin_body} {
    set groups {}
    set position 0
    while {[regexp -start $position -indices {timing\s*\(\s*\)\s*\{} $pin_body match]} {
        set open [lindex $match 1]
        set close [group_end $pin_body $open]
        lappend groups [string range $pin_body $open+1 $close-1]
        set position $close
    }
    return $groups
}

proc table_numbers {table_body key} {
    if {![regexp "${key}\\s*\\((\[^)\]*)\\)" $table_body -> numbers]} { return {} }
    return [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $numbers]
}

# Delay tables of one arc: {index_1 index_2 values} for cell_rise and cell_fall.
proc arc_tables {library cell output related} {
    set cell_body [group_body $library cell $cell]
    if {$cell_body eq ""} { fail "no cell $cell" }
    set pin_body [group_body $cell_body pin $output]
    if {$pin_body eq ""} { fail "no pin $output on $cell" }
    foreach timing [timing_groups $pin_body] {
        if {![regexp "related_pin\\s*:\\s*\"$related\"" $timing]} continue
        set tables {}
        foreach kind {cell_rise cell_fall} {
            if {![regexp -indices "${kind}\\s*\\(\[^)\]*\\)\\s*\\x7b" $timing match]} { fail "$cell $related->$output has no $kind" }
            set open [lindex $match 1]
            set body [string range $timing $open+1 [group_end $timing $open]-1]
            lappend tables [list [table_numbers $body index_1] [table_numbers $body index_2] [table_numbers $body values]]
        }
        return $tables
    }
    fail "no arc $related->$output on $cell"
}

# CORNER RATIOS
# A few buffer and flop arcs. The corner tables are read at the typical table's points by bilinear
# interpolation, since the corners are characterized on other slew and load indexes.
proc bracket {index value} {
    set last [expr {[llength $index] - 1}]
    if {$value < [lindex $index 0] || $value > [lindex $index $last]} { return {} }
    for {set i 0} {$i < $last - 1 && $value > [lindex $index $i+1]} {incr i} {}
    set low [lindex $index $i]
    set high [lindex $index $i+1]
    return [list $i [expr {($value - $low) / ($high - $low)}]]
}

proc table_at {table slew load} {
    lassign $table index_1 index_2 values
    set row [bracket $index_1 $slew]
    set column [bracket $index_2 $load]
    if {![llength $row] || ![llength $column]} { return {} }
    lassign $row i u
    lassign $column j v
    set width [llength $index_2]
    set at {{i j} { upvar values values width width; lindex $values [expr {$i * $width + $j}] }}
    return [expr {(1 - $u) * (1 - $v) * [apply $at $i $j] + $u * (1 - $v) * [apply $at [expr {$i + 1}] $j]
                  + (1 - $u) * $v * [apply $at $i [expr {$j + 1}]] + $u * $v * [apply $at [expr {$i + 1}] [expr {$j + 1}]]}]
}

set arcs {
    sky130_fd_sc_hd__buf_2     X A
    sky130_fd_sc_hd__buf_4     X A
    sky130_fd_sc_hd__clkbuf_4  X A
    sky130_fd_sc_hd__dfxtp_1   Q CLK
    sky130_fd_sc_hd__dfrtp_1   Q CLK
}
set typical_text [read_file $cell_lib(typical)]
foreach corner $library_corners {
    set corner_text [read_file $cell_lib($corner)]
    set sum 0.0
    set count 0
    foreach {cell output related} $arcs {
        foreach reference [arc_tables $typical_text $cell $output $related] other [arc_tables $corner_text $cell $output $related] {
            lassign $reference index_1 index_2 typical_values
            set k 0
            foreach slew $index_1 {
                foreach load $index_2 {
                    set value [table_at $other $slew $load]
                    if {$value ne ""} {
                        set sum [expr {$sum + $value / [lindex $typical_values $k]}]
                        incr count
                    }
                    incr k
                }
            }
        }
    }
    if {$count == 0} { fail "no comparable arcs between typical and $corner" }
    set ratio($corner) [expr {$sum / $count}]
    set ratio_points($corner) $count
}
unset typical_text corner_text

# MACRO VIEWS
set corner_name(slow) ss_100C_1v60
set corner_name(cold) ss_n40C_1v60
set corner_name(fast) ff_n40C_1v95
set corner_name(hot) ff_100C_1v95
foreach corner $library_corners {
    if {![regexp {_(n?)([0-9]+)C_([0-9])v([0-9]+)$} $corner_name($corner) -> minus degrees volts hundredths]} {
        fail "cannot read the temperature and voltage of $corner_name($corner)"
    }
    set corner_temperature($corner) [expr {($minus eq "n" ? -1 : 1) * $degrees}]
    set corner_voltage($corner) $volts.$hundredths
}

# LEF copy with an antenna gate area on every input pin, so that the router repairs nets into the macro.
proc lef_with_antenna {text} {
    set lines {}
    foreach line [split $text \n] {
        lappend lines $line
        if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
            lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
        }
    }
    return [join $lines \n]
}

# Cell LEF copy in which the antenna diodes have no gate area. The kit gives the diode's pin an
# ANTENNAGATEAREA as large as its diffusion area; the router's antenna check then counts the diode
# as a gate, divides each ratio by up to 4.5 and passes nets with one diode that the sign-off check
# (which counts only the diffusion) fails. Returns {text removed}.
proc lef_without_diode_gate_area {text} {
    set lines {}
    set removed 0
    set macro ""
    set diode 0
    foreach line [split $text \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} { set diode 0 }
        if {[regexp {^\s*CLASS\s+CORE\s+ANTENNACELL\s*;} $line]} { set diode 1 }
        if {$diode && [regexp {^\s*ANTENNAGATEAREA\s} $line]} {
            incr removed
            continue
        }
        lappend lines $line
    }
    return [list [join $lines \n] $removed]
}

# Liberty copy without the bus-level max_transition on address and mask pins; returns {text removed}.
proc lib_without_pin_limits {text} {
    set lines {}
    set removed {}
    set bus ""
    foreach line [split $text \n] {
        if {[regexp {^\s*bus\s*\(\s*(\w+)\s*\)} $line -> name]} { set bus $name }
        if {[regexp {^\s*(pin|pg_pin)\s*\(} $line]} { set bus "" }
        if {[regexp {^(addr|wmask)} $bus] && [regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)\s*;} $line -> limit]} {
            lappend removed $bus $limit
            continue
        }
        lappend lines $line
    }
    return [list [join $lines \n] $removed]
}

# Estimated corner view: every timing table scaled by the standard-cell ratio. Hold and removal
# checks keep the larger of the typical and the scaled value, so that the estimate never loosens them.
proc lib_scaled {text name ratio corner voltage temperature points} {
    set lines [list \
        "/* Estimated $corner view of $name: the typical tables scaled by [format %.4f $ratio]," \
        "   the mean typical-to-$corner delay ratio of $points table points of buffer and flop arcs" \
        "   of sky130_fd_sc_hd. Not characterized. */"]
    set depth 0
    set timing_depth -1
    set hold 0
    foreach line [split $text \n] {
        if {[regexp {^\s*library\s*\(} $line]} {
            set line "library (${name}_${corner}_estimate) \{"
        } elseif {[regexp {^(\s*)voltage\s*:} $line -> indent]} {
            set line "${indent}voltage : $voltage ;"
        } elseif {[regexp {^(\s*)temperature\s*:} $line -> indent]} {
            set line "${indent}temperature : $temperature;"
        } elseif {[regexp {^(\s*)nom_voltage\s*:} $line -> indent]} {
            set line "${indent}nom_voltage : $voltage;"
        } elseif {[regexp {^(\s*)nom_temperature\s*:} $line -> indent]} {
            set line "${indent}nom_temperature : $temperature;"
        } elseif {[regexp {^(\s*)voltage_map\s*\(\s*VCCD1} $line -> indent]} {
            set line "${indent}voltage_map ( VCCD1, $voltage );"
        }
        if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set timing_depth $depth
            set hold 0
        }
        if {$timing_depth >= 0 && [regexp {timing_type\s*:\s*"?(hold|removal)_} $line]} { set hold 1 }
        if {$timing_depth >= 0 && [regexp {^(\s*)values\s*\((.*)$} $line -> indent rest]} {
            set line "${indent}values([scale_numbers $rest $ratio $hold]"
        } elseif {$timing_depth >= 0 && [regexp {^\s*"[-0-9., ]+"} $line]} {
            set line [scale_numbers $line $ratio $hold]
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$timing_depth >= 0 && $depth <= $timing_depth} { set timing_depth -1 }
        lappend lines $line
    }
    return [join $lines \n]
}

proc scale_numbers {text ratio hold} {
    set result ""
    set position 0
    foreach match [regexp -all -inline -indices {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text] {
        lassign $match first last
        set value [string range $text $first $last]
        set scaled [expr {$value * $ratio}]
        if {$hold} { set scaled [expr {max($value, $scaled)}] }
        append result [string range $text $position $first-1] [format %.4g $scaled]
        set position [expr {$last + 1}]
    }
    return "$result[string range $text $position end]"
}

file mkdir $out_dir/lef $out_dir/lib
set cell_lef_copy $out_dir/lef/[file tail [lindex $cell_lefs 0]]
lassign [lef_without_diode_gate_area [read_file [lindex $cell_lefs 0]]] text removed
if {!$removed} { fail "[lindex $cell_lefs 0]: no antenna diode with a gate area found" }
write_file $cell_lef_copy $text
puts "tech_setup: $removed diode gate areas left out of $cell_lef_copy"
set cell_lefs [lreplace $cell_lefs 0 0 $cell_lef_copy]
set pin_limits {}
foreach name $memories {
    write_file $out_dir/lef/$name.lef [lef_with_antenna [read_file $sram_dir/lef/$name.lef]]

    lassign [lib_without_pin_limits [read_file $sram_dir/lib/${name}_TT_1p8V_25C.lib]] typical removed
    if {![llength $removed]} { fail "$name: no address or mask limit found to remove" }
    write_file $out_dir/lib/${name}_tt_025C_1v80.lib $typical
    foreach {bus limit} $removed { lappend pin_limits $name $bus $limit }

    foreach corner $library_corners {
        write_file $out_dir/lib/${name}_$corner_name($corner)_estimate.lib \
            [lib_scaled $typical $name $ratio($corner) $corner_name($corner) \
                 $corner_voltage($corner) $corner_temperature($corner) $ratio_points($corner)]
    }
}

# TCL VIEW LIST
set tcl {}
lappend tcl "set kit_root $kit"
lappend tcl "set cell_tech_lef $cell_tech_lef"
lappend tcl "set cell_lefs [list $cell_lefs]"
lappend tcl "set library_corners [list $library_corners]"
foreach corner [concat typical $library_corners] { lappend tcl "set cell_lib($corner) $cell_lib($corner)" }
lappend tcl "set cell_gds $cell_gds"
foreach corner $library_corners {
    lappend tcl "set corner_ratio($corner) [format %.4f $ratio($corner)]"
    lappend tcl "set library_corner_name($corner) $corner_name($corner)"
}
lappend tcl "set withdrawn_memories [list [dict keys $withdrawn]]"
lappend tcl "set memories [list $memories]"
foreach name $memories {
    lappend tcl "set memory_lef($name) $out_dir/lef/$name.lef"
    lappend tcl "set memory_lib($name,typical) $out_dir/lib/${name}_tt_025C_1v80.lib"
    foreach corner $library_corners {
        lappend tcl "set memory_lib($name,$corner) $out_dir/lib/${name}_$corner_name($corner)_estimate.lib"
    }
    lappend tcl "set memory_gds($name) $sram_dir/gds/$name.gds"
    lappend tcl "set memory_verilog($name) $sram_dir/verilog/$name.v"
}
lappend tcl "# Liberty limits left out of the run-time views; sign-off holds these pins to the SDC's limit."
lappend tcl "set memory_pin_limits [list $pin_limits]"
write_file $out_dir/tech.tcl "[join $tcl \n]\n"

# MAKE VIEW LIST
proc paths {pattern names} { lmap name $names { string map [list %s $name] $pattern } }
set mk {}
lappend mk "KIT_ROOT := $kit"
lappend mk "CELL_TECH_LEF := $cell_tech_lef"
lappend mk "CELL_LEFS := $cell_lefs"
lappend mk "CELL_LIB_TYPICAL := $cell_lib(typical)"
foreach corner $library_corners { lappend mk "CELL_LIB_[string toupper $corner] := $cell_lib($corner)" }
lappend mk "CELL_GDS := $cell_gds"
lappend mk "WITHDRAWN_MEMORIES := [dict keys $withdrawn]"
lappend mk "MEMORIES := $memories"
lappend mk "MEMORY_LEFS := [paths $out_dir/lef/%s.lef $memories]"
lappend mk "MEMORY_LIBS_TYPICAL := [paths $out_dir/lib/%s_tt_025C_1v80.lib $memories]"
foreach corner $library_corners {
    lappend mk "MEMORY_LIBS_[string toupper $corner] := [paths $out_dir/lib/%s_$corner_name($corner)_estimate.lib $memories]"
}
lappend mk "MEMORY_GDS := [paths $sram_dir/gds/%s.gds $memories]"
lappend mk "MEMORY_VERILOG := [paths $sram_dir/verilog/%s.v $memories]"
write_file $out_dir/tech.mk "[join $mk \n]\n"

puts "tech_setup: memories $memories"
puts "tech_setup: left out [dict keys $withdrawn]"
foreach corner $library_corners {
    puts [format "tech_setup: typical-to-%s (%s) ratio %.4f over %d table points" $corner $corner_name($corner) $ratio($corner) $ratio_points($corner)]
}
