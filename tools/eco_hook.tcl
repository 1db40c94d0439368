# The scan enable is held by case analysis in both modes, and laypnr's repair_design leaves the
# nets of such ports alone unless -case_ports is given, so its slew from the port stays broken.
lappend design_options -case_ports

# laypnr's repair_clock_tree evens out a routed tree on extracted wires, routes what it changed
# and keeps a round only where the skew falls and the slack holds (CTS-0904; a round that widens
# another clock is made again without it, CTS-0905). It is given the max-RC rules, where
# the spread is widest, and the ECO stage's own route limit. On the release 1.3 layout it took
# the clk registers' spread at ss from 0.754 to 0.463 ns (clock report of the ECO database),
# with setup 0.764 -> 0.553 ns and hold 0.077 -> 0.084 ns before the ECO rounds, and no marker.
proc even_clock_trees {} {
    global eco_clock_skew extraction_rules
    repair_clock_tree -max_skew $eco_clock_skew -rounds 2 \
        -extract_args [list -ext_model_file $extraction_rules(max)] -route_args {-droute_end_iter 64}
}
