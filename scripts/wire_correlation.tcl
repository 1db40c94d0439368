source flow/settings.tcl
source flow/load.tcl
set_thread_count [flow_input THREADS 4]

# INPUTS
# The stage names what is read: routed (database and SPEF), placed (estimate after the tree) or
# global (the route stage's global routes and their estimates, up to the detailed route).
set stage [flow_input CORRELATION_STAGE ""]
set label [flow_input CORRELATION_LABEL $stage]
set tree_db [flow_input TREE_DB $flow_dir/5_cts.odb]
set routed_db [flow_input ROUTED_DB $flow_dir/6_route.odb]
set corner [flow_input CORRELATION_CORNER $corner]
if {![dict exists $corner_rc $corner]} { stage_fail "no corner '$corner'" }
set routed_spef [flow_input ROUTED_SPEF $flow_dir/6_route_[dict get $corner_rc $corner].spef]
set routed_latencies $flow_dir/latency_routed_$corner.tsv
set wire_values [flow_input WIRE_VALUES ""]
if {$stage ni {routed placed global}} { stage_fail "CORRELATION_STAGE must be routed, placed or global, not '$stage'" }
set inputs [expr {$stage eq "routed" ? [list $routed_db $routed_spef] : [list $tree_db $routed_latencies]}]
if {$wire_values ne ""} { lappend inputs $wire_values }
foreach input $inputs {
    if {![file readable $input]} { stage_fail "correlation input $input is missing" }
}
# A replacement for set_wire_values is read after the flow's own.
if {$wire_values ne ""} { source $wire_values }
set scene_name func_$corner

proc worst_setup {scene_name} {
    set path [lindex [find_timing_paths -scenes [get_scenes $scene_name] -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { stage_fail "no setup path in $scene_name" }
    return [get_property $path slack]
}

# Late rising arrival at every register's clock pin; macros are reported apart from registers.
proc latencies {scene_name} {
    set found [dict create]
    foreach pin [all_registers -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $scene_name -digits 6 $pin]
        if {![regexp {\((clk|pclk) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} continue
        set kind [expr {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock] ? "macro" : "register"}]
        dict set found [get_full_name $pin] [list $clock $kind $late]
    }
    if {![dict size $found]} { stage_fail "no register clock pin has an arrival in $scene_name" }
    return $found
}

proc write_latencies {found file} {
    set channel [open $file w]
    dict for {pin values} $found { puts $channel [join [concat [list $pin] $values] \t] }
    close $channel
}

# Routed minus estimated latency, one line for each clock and kind of sink.
proc compare_latencies {found file label} {
    set routed [dict create]
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] pin clock kind late
        dict set routed $pin $late
    }
    close $channel
    set groups [dict create]
    dict for {pin values} $found {
        lassign $values clock kind late
        if {![dict exists $routed $pin]} continue
        dict lappend groups "$clock $kind" [list $late [dict get $routed $pin]]
    }
    dict for {group pairs} $groups {
        set count [llength $pairs]
        set sum 0.0
        set absolute 0.0
        set low Inf
        set high -Inf
        set sum_estimate 0.0
        set sum_routed 0.0
        foreach pair $pairs {
            lassign $pair estimate measured
            set gap [expr {$measured - $estimate}]
            set sum [expr {$sum + $gap}]
            set absolute [expr {$absolute + abs($gap)}]
            set low [expr {min($low, $gap)}]
            set high [expr {max($high, $gap)}]
            set sum_estimate [expr {$sum_estimate + $estimate}]
            set sum_routed [expr {$sum_routed + $measured}]
        }
        set mean [expr {$sum / $count}]
        set mean_estimate [expr {$sum_estimate / $count}]
        set mean_routed [expr {$sum_routed / $count}]
        set spread 0.0
        set covariance 0.0
        set var_estimate 0.0
        set var_routed 0.0
        foreach pair $pairs {
            lassign $pair estimate measured
            set spread [expr {$spread + ($measured - $estimate - $mean) ** 2}]
            set covariance [expr {$covariance + ($estimate - $mean_estimate) * ($measured - $mean_routed)}]
            set var_estimate [expr {$var_estimate + ($estimate - $mean_estimate) ** 2}]
            set var_routed [expr {$var_routed + ($measured - $mean_routed) ** 2}]
        }
        set correlation [expr {$var_estimate > 0 && $var_routed > 0 ? $covariance / sqrt($var_estimate * $var_routed) : 0.0}]
        puts [format "CORRELATION %s latency %s %s count %d mean %.3f abs_mean %.3f min %.3f max %.3f std %.3f corr %.2f" \
            $label {*}$group $count $mean [expr {$absolute / $count}] $low $high [expr {sqrt($spread / $count)}] $correlation]
    }
}

proc report_worst {file} {
    report_checks -scenes [get_scenes $::scene_name] -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $file
}

# ROUTED
if {$stage eq "routed"} {
    read_db $routed_db
    set ::clock_tree_built 1
    read_scenes [list $corner]
    set_wire_values
    read_spef -corner $scene_name $routed_spef
    puts [format "CORRELATION %s setup_wns %.3f" $label [worst_setup $scene_name]]
    report_worst $flow_dir/${label}_paths.rpt
    write_latencies [latencies $scene_name] $routed_latencies
    exit 0
}

# PLACED
read_db $tree_db
set ::clock_tree_built 1
read_scenes [list $corner]
set_wire_values
if {$stage eq "placed"} {
    estimate_parasitics -placement
    puts [format "CORRELATION %s setup_wns %.3f" $label [worst_setup $scene_name]]
    set found [latencies $scene_name]
    write_latencies $found $flow_dir/latency_$label.tsv
    compare_latencies $found $routed_latencies $label
    exit 0
}

# GLOBAL
# The route stage's steps up to its detailed route, each estimate read as it stands. Options
# in GLOBAL_ROUTE_ARGS (such as -infinite_cap) are given to both global routes.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_options [flow_input GLOBAL_ROUTE_ARGS ""]
global_route -congestion_iterations 100 -allow_congestion {*}$route_options
estimate_parasitics -global_routing -spef_file $flow_dir/${label}_grt.spef
puts [format "CORRELATION %s_grt setup_wns %.3f" $label [worst_setup $scene_name]]
report_worst $flow_dir/${label}_grt_paths.rpt
set found [latencies $scene_name]
write_latencies $found $flow_dir/latency_${label}_grt.tsv
compare_latencies $found $routed_latencies ${label}_grt

repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -congestion_iterations 100 -allow_congestion {*}$route_options
estimate_parasitics -global_routing -spef_file $flow_dir/${label}_repair.spef
puts [format "CORRELATION %s_repair setup_wns %.3f" $label [worst_setup $scene_name]]
report_worst $flow_dir/${label}_repair_paths.rpt
compare_latencies [latencies $scene_name] $routed_latencies ${label}_repair
exit 0
