#!/usr/bin/env tclsh

if {[llength $argv] < 3} {
    puts stderr "usage: tclsh flow/strip_ports.tcl NETLIST OUT PORT.."
    exit 1
}
set ports [lassign $argv netlist out]

if {![file readable $netlist]} {
    puts stderr "strip_ports: cannot read $netlist"
    exit 1
}
set channel [open $netlist r]
set text [read $channel]
close $channel

# Each port leaves the header's port list, and its output declaration becomes a wire of the same width.
foreach port $ports {
    set listed [regsub "(\\mmodule\\s+\[^(;\]+\\(\[^;\]*?)\\m$port\\M\\s*,\\s*" $text {\1} text]
    if {!$listed} {
        set listed [regsub "(\\mmodule\\s+\[^(;\]+\\(\[^;\]*?),\\s*\\m$port\\M(\\s*\\))" $text {\1\2} text]
    }
    set declared [regsub "\\moutput(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;" $text "wire\\1$port;" text]
    if {!$listed || !$declared} {
        puts stderr "strip_ports: $netlist has no output $port in its top module"
        exit 1
    }
}

set channel [open $out.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $out.tmp $out
