set sources [lassign $argv tech_tcl sdc_file out_dir]
source $tech_tcl
set_thread_count 8

# LIBRARIES
# The cold slow cells and SRAM views come first, since the first library sets the units and the
# mapping. The 100 MHz grade's setup misses are in the gates at ss_n40C_1v60 (8.5 of the mixing
# unit's 10 ns there), and mapped at ss_100C_1v60 the arithmetic was built for that corner
# alone. Mapped cold, with placement and the tree stage's repair still at the hot slow corner,
# the netlist has 2.6% more cells and the cold misses at the tree stage fell from -1.09 to
# -0.54 ns (specification, Release 1.5.2).
read_liberty $cell_lib(cold)
foreach name $memories { read_liberty $memory_lib($name,cold) }
read_lef $cell_tech_lef
read_lef {*}$cell_lefs
foreach name $memories { read_lef $memory_lef($name) }
# and2_0 breaks npc.2 against the cells that abut it in the next row.
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# DESIGN RULES
# Registers keep their RTL names and polarity, and equal or constant ones stay, so that the netlist
# pairs register by register with the RTL in sign-off and in the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang -top dulcimer_imm {*}$sources

# HIERARCHY
# Every module keeps its cells apart so that they can be counted by unit. Logic is still optimised
# across the borders, and the netlist is written flat with the module path in each name.
set_keep_hierarchy -all -across

# Instantiated clock gates stay, also where a constant holds them open.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# The revision field's tie cells stay, one a bit with both outputs, so that metal can set the value.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__conb_1"]

read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/dulcimer_imm.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_check_types -violators > $out_dir/design_rules.rpt
report_self_check > $out_dir/self_check.rpt
