source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

read_db $flow_dir/1_floorplan.odb
set block [ord::get_db_block]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# met5 straps run from die edge to die edge, so the parent's ring meets their ends.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The macros' vccd1 and vssd1 stand on met4 at their east and west sides, and the core's
# met5 straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen -dont_add_pins

# SUPPLY PINS
# One pin at each end of every met5 strap, where the parent's ring feeds it.
set dbu [$block getDbUnitsPerMicron]
set met5 [[ord::get_db_tech] findLayer $supply_layer]
set pin_length [expr {round($supply_pin_length * $dbu)}]
set die [$block getDieArea]
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set count 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $met5} continue
            if {[$shape xMin] > [$die xMin] || [$shape xMax] < [$die xMax]} continue
            foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                                 [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 $x1 [$shape yMin] $x2 [$shape yMax]
                $bpin setPlacementStatus FIRM
                incr count
            }
        }
    }
    if {$count == 0} { stage_fail "no met5 strap of $net_name reaches both die edges" }
    puts "FLOW-INFO $net_name pins at $count strap ends"
}

# SUPPLY CHECKS
check_supply_pins

# The grid check does not look into macros, so each one must show met4 to met5 vias of
# both nets within its outline.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach net_name [list $power_net $ground_net] {
        set vias 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] || [$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]
                    || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} continue
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                if {[[$via getTopLayer] getName] eq $supply_layer} { incr vias }
            }
        }
        if {!$vias} { stage_fail "[$inst getName] has no $supply_layer via on $net_name" }
    }
}
foreach net_name [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net_name -floorplanning -error_file $flow_dir/2_grid_$net_name.rpt} result] || !$result} {
        stage_fail "$net_name grid is not connected: $result"
    }
}

write_db $flow_dir/2_grid.odb
