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
# One corner a session: only this corner's libraries are read, so the model gets its
# clock-to-output alone. The parasitics are those of flow/handoff_spef.tcl.
set corner [flow_input HANDOFF_CORNER ""]
if {$corner ni $corners} { stage_fail "no corner '$corner'" }
if {$view ne "model"} { stage_fail "no view $view" }
read_liberty $cell_lib($corner)
foreach name $memories { read_liberty $memory_lib($name,$corner) }
read_constraints [flow_input HANDOFF_MODEL_SDC $handoff_dir/model.sdc]
read_spef $handoff_dir/${design}_$corner.spef
report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
