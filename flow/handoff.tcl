source flow/settings.tcl
source flow/load.tcl
set_thread_count [flow_input THREADS $threads]

set handoff_dir [flow_input HANDOFF_DIR build/handoff]
set view [flow_input HANDOFF_VIEW pins]
read_db $flow_dir/8_eco.odb

# PIN FILE
if {$view eq "pins"} {
    # One line a pin: the centre of its shape and the die edge it stands on.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set pins [open $handoff_dir/${design}_pins.csv w]
    puts $pins "port,direction,layer,edge,x_um,y_um"
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        foreach bpin [$bterm getBPins] {
            set box [lindex [$bpin getBoxes] 0]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set gaps [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                          south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
            puts $pins [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
                [[$box getTechLayer] getName] $edge [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    close $pins
    exit 0
}

# TIMING MODEL
# One sign-off corner a session: only this corner's libraries are read, so the model gets its
# clock-to-output alone. The parasitics are those of flow/handoff_spef.tcl at the corner's RC.
# The flow's corners name their library key and RC corner (flow/settings.tcl); the typical
# corner, which no stage times, takes the typical libraries and nominal RC.
set handoff_corners [dict create]
foreach flow_corner $corners {
    dict set handoff_corners [dict get $corner_signoff_name $flow_corner] \
        [list [dict get $corner_cells $flow_corner] [dict get $corner_rc $flow_corner]]
}
dict set handoff_corners tt_025C_1v80 {typical nom}
set corner [flow_input HANDOFF_CORNER ""]
if {![dict exists $handoff_corners $corner]} { stage_fail "no sign-off corner '$corner'" }
if {$view ne "model"} { stage_fail "no view $view" }
lassign [dict get $handoff_corners $corner] cells rc
if {[file tail $cell_lib($cells)] ne "sky130_fd_sc_hd__[regsub {_rc(min|max)$} $corner {}].lib"} {
    stage_fail "$corner takes the library key $cells, whose cells are $cell_lib($cells)"
}
set requested_rc [flow_input HANDOFF_RC $rc]
if {$requested_rc ne $rc} { stage_fail "$corner is of $rc RC in flow/settings.tcl, not $requested_rc" }
set spef $handoff_dir/${design}_$rc.spef
if {![file readable $spef]} { stage_fail "no parasitics $spef" }
read_liberty $cell_lib($cells)
foreach name $memories { read_liberty $memory_lib($name,$cells) }
read_constraints [flow_input HANDOFF_MODEL_SDC $handoff_dir/model.sdc]
read_spef $spef
puts "FLOW-INFO model at $corner: cells $cell_lib($cells), parasitics $spef"
report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
