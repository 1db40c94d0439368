# Written by scripts/calibrate_wires.tcl on build/flow13/6_route.odb and build/flow13/6_route_slow.spef (run record runs/calibration_14.rst).
# 84640 signal, 1838 clock leaf and 1147 clock trunk nets.

# SIGNAL LAYERS
# Per micron of routed wire on each layer (kohm, pF), fitted over the signal nets.
set wire_layer_rc {
    met1 {1.6594e-03 2.4082e-04}
    met2 {1.6622e-03 1.9603e-04}
    met3 {2.3272e-04 2.4720e-04}
    met4 {2.3262e-04 2.1934e-04}
}

# VIAS
set wire_via_resistance {
    mcon 9.2068e-03
    via 4.2257e-03
    via2 3.2637e-03
    via3 3.3565e-03
}

# SIGNAL WIRES
# Placement estimates price no layer: the signal nets' totals over their routed length.
set wire_signal_rc {2.1247e-03 2.3169e-04}
set wire_signal_layers met1-met4

# CLOCK WIRES
# The leaves' totals over their routed length. Trunks are priced by the layer values of
# the clock layers, on which they are routed.
set wire_clock_rc {2.3389e-03 2.1862e-04}
set wire_clock_layers met3-met4

# CROWDING
# Factors on the layer capacitance of a lone and of a crowded wire in global-route
# estimates, fitted over 87625 nets against extraction.
set wire_crowding {0.577 1.160}
