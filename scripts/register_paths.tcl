proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc fail {message} {
    puts "REGISTER FAIL $message"
    exit 1
}

set side [input PATH_SIDE]
set corner [input PATH_CORNER]
set top [input PATH_TOP]
set sdc [input PATH_SDC]
foreach file [concat [input PATH_LIBERTY] [input PATH_NETLIST] [input PATH_SPEF] $sdc] {
    if {![file readable $file]} { fail "cannot read $file" }
}
if {$side ni {max min}} { fail "PATH_SIDE is $side, not max or min" }

# VIEWS
foreach lib [input PATH_LIBERTY] { read_liberty $lib }
read_verilog [input PATH_NETLIST]
link_design $top
read_spef [input PATH_SPEF]
read_sdc $sdc

# REGISTERS
# Flops only: the SRAM macros are sequential cells too, but their paths are port paths of the
# macro and are not asked for here.
set flops {}
foreach cell [all_registers -cells -edge_triggered] {
    if {![string match sky130_sram_* [get_property $cell ref_name]]} { lappend flops $cell }
}
if {![llength $flops]} { fail "no flops found" }

set path [lindex [find_timing_paths -from $flops -to $flops -path_delay $side -group_path_count 1 -sort_by_slack] 0]
if {$path eq ""} { fail "no register-to-register path at $corner" }
set start [get_full_name [get_property $path startpoint]]
set end [get_full_name [get_property $path endpoint]]
set slack [get_property $path slack]
if {![string is double -strict $slack]} { fail "slack $slack is not a number" }
puts [format "REGISTER %s %s: %s -> %s slack %+.3f ns (%d flops)" \
    [expr {$side eq "max" ? "setup" : "hold"}] $corner $start $end $slack [llength $flops]]
puts "REGISTER PASS"
