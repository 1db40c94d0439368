# The scan enable is held by case analysis in both modes, and laypnr's repair_design leaves the
# nets of such ports alone unless -case_ports is given, so its slew from the port stays broken.
lappend design_options -case_ports
