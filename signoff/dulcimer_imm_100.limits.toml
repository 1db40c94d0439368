# Dulcimer-IMM tracker block, 100 MHz speed grade: the specification's sign-off limits,
# those of the 80 MHz block with the core clock at 10.0 ns.
# Corners: seven, listed below the goals; every mode is timed at each.
# Modes: "func" (functional) and "shift" (scan shift).
kind = "block"
kit = "sky130hd"
cells = 80000                  # ceiling: twice the planned 40,000 cells

[limits]
ir_drop_pct = 3                # static drop per rail

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0 }   # each SRAM taken at 8 mW when active

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # met5 carries power only

# Clocks. Setup uncertainty 0.4 ns, hold 50 ps, in every mode.
[[timing.clock]]
name = "clk"                   # core clock, 100 MHz
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"                  # APB clock, 25 MHz, asynchronous to clk
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"                     # scan shift, 20 MHz, on every clock port
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Port budgets: external delay against the mean clock arrival at the block's registers.
[[timing.port]]
name = ["detection_*"]         # detections in: 5.0 ns outside the block, both directions
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["track_*"]             # tracks out: 5.6 ns outside the block, both directions
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["apb_*"]               # APB: 16 ns of its 40 ns period, both ways
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]                   # any other timed port, and every port in scan shift: 40% of its clock
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["clk", "pclk"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Goals from the specification.
[[goal]]
figure = "bench_scan_cycles"   # FIGURE scan_cycles: a 32-track scan, first detection in to last track out
max = 100000                   # 1 ms at 100 MHz

[[goal]]
figure = "die_aspect"          # outline: a 2:1 rectangle, long edge east-west
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01

[[goal]]
figure = "macro_area_um2"      # at least eight 256x32 SRAMs (479.78 x 397.5 um each)
min = 1525000

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze: 2:1 at 46% starting utilization of the frozen netlist
max = 3432500                  # 2,620 x 1,310 um (854,800 um2 of cells with scan flops, eight macros)

# Corners: the kit's characterized temperature range at both voltage extremes, with the RC
# extremes. At 1.60 V the kit's gates are slower at -40 C than at 100 C, and at 1.95 V some
# are faster at 100 C than at -40 C, so each temperature end is a corner of its own.
[[corner]]
name = "ss_100C_1v60"          # setup: slow cells, hot, max RC
role = "slow"
rc = "max"

[[corner]]
name = "ss_n40C_1v60"          # setup: slow cells, cold (temperature inversion), max RC
role = "slow"
rc = "max"

[[corner]]
name = "ss_100C_1v60_rcmin"    # slow cells with min RC: clock wires shorter than the data's
role = "slow"
rc = "min"

[[corner]]
name = "tt_025C_1v80"          # typical: power, IR drop, clock-pin slew
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"          # hold: fast cells, cold, min RC
role = "fast"
rc = "min"

[[corner]]
name = "ff_100C_1v95"          # hold: fast cells, hot, min RC
role = "fast"
rc = "min"

[[corner]]
name = "ff_n40C_1v95_rcmax"    # hold: fast cells with max RC on long clock wires
role = "fast"
rc = "max"
