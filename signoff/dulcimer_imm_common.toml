# Supply enters at both ends of every met5 strap, where the parent's ring meets it on the
# west and east edges; scripts/power_sources.tcl lists the points.
[power]
from_ns = "scan_start_ns"               # the workload's 32-track scan only
to_ns = "scan_end_ns"
sources.VDD = [["met5", 2.00, 32.64], ["met5", 2618.00, 32.64], ["met5", 2.00, 59.84], ["met5", 2618.00, 59.84], ["met5", 2.00, 87.04], ["met5", 2618.00, 87.04], ["met5", 2.00, 114.24], ["met5", 2618.00, 114.24], ["met5", 2.00, 141.44], ["met5", 2618.00, 141.44], ["met5", 2.00, 168.64], ["met5", 2618.00, 168.64], ["met5", 2.00, 195.84], ["met5", 2618.00, 195.84], ["met5", 2.00, 223.04], ["met5", 2618.00, 223.04], ["met5", 2.00, 250.24], ["met5", 2618.00, 250.24], ["met5", 2.00, 277.44], ["met5", 2618.00, 277.44], ["met5", 2.00, 304.64], ["met5", 2618.00, 304.64], ["met5", 2.00, 331.84], ["met5", 2618.00, 331.84], ["met5", 2.00, 359.04], ["met5", 2618.00, 359.04], ["met5", 2.00, 386.24], ["met5", 2618.00, 386.24], ["met5", 2.00, 413.44], ["met5", 2618.00, 413.44], ["met5", 2.00, 440.64], ["met5", 2618.00, 440.64], ["met5", 2.00, 467.84], ["met5", 2618.00, 467.84], ["met5", 2.00, 495.04], ["met5", 2618.00, 495.04], ["met5", 2.00, 522.24], ["met5", 2618.00, 522.24], ["met5", 2.00, 549.44], ["met5", 2618.00, 549.44], ["met5", 2.00, 576.64], ["met5", 2618.00, 576.64], ["met5", 2.00, 603.84], ["met5", 2618.00, 603.84], ["met5", 2.00, 631.04], ["met5", 2618.00, 631.04], ["met5", 2.00, 658.24], ["met5", 2618.00, 658.24], ["met5", 2.00, 685.44], ["met5", 2618.00, 685.44], ["met5", 2.00, 712.64], ["met5", 2618.00, 712.64], ["met5", 2.00, 739.84], ["met5", 2618.00, 739.84], ["met5", 2.00, 767.04], ["met5", 2618.00, 767.04], ["met5", 2.00, 794.24], ["met5", 2618.00, 794.24], ["met5", 2.00, 821.44], ["met5", 2618.00, 821.44], ["met5", 2.00, 848.64], ["met5", 2618.00, 848.64], ["met5", 2.00, 875.84], ["met5", 2618.00, 875.84], ["met5", 2.00, 903.04], ["met5", 2618.00, 903.04], ["met5", 2.00, 930.24], ["met5", 2618.00, 930.24], ["met5", 2.00, 957.44], ["met5", 2618.00, 957.44], ["met5", 2.00, 984.64], ["met5", 2618.00, 984.64], ["met5", 2.00, 1011.84], ["met5", 2618.00, 1011.84], ["met5", 2.00, 1039.04], ["met5", 2618.00, 1039.04], ["met5", 2.00, 1066.24], ["met5", 2618.00, 1066.24], ["met5", 2.00, 1093.44], ["met5", 2618.00, 1093.44], ["met5", 2.00, 1120.64], ["met5", 2618.00, 1120.64], ["met5", 2.00, 1147.84], ["met5", 2618.00, 1147.84], ["met5", 2.00, 1175.04], ["met5", 2618.00, 1175.04], ["met5", 2.00, 1202.24], ["met5", 2618.00, 1202.24], ["met5", 2.00, 1229.44], ["met5", 2618.00, 1229.44], ["met5", 2.00, 1256.64], ["met5", 2618.00, 1256.64], ["met5", 2.00, 1283.84], ["met5", 2618.00, 1283.84]]
sources.VSS = [["met5", 2.00, 19.04], ["met5", 2618.00, 19.04], ["met5", 2.00, 46.24], ["met5", 2618.00, 46.24], ["met5", 2.00, 73.44], ["met5", 2618.00, 73.44], ["met5", 2.00, 100.64], ["met5", 2618.00, 100.64], ["met5", 2.00, 127.84], ["met5", 2618.00, 127.84], ["met5", 2.00, 155.04], ["met5", 2618.00, 155.04], ["met5", 2.00, 182.24], ["met5", 2618.00, 182.24], ["met5", 2.00, 209.44], ["met5", 2618.00, 209.44], ["met5", 2.00, 236.64], ["met5", 2618.00, 236.64], ["met5", 2.00, 263.84], ["met5", 2618.00, 263.84], ["met5", 2.00, 291.04], ["met5", 2618.00, 291.04], ["met5", 2.00, 318.24], ["met5", 2618.00, 318.24], ["met5", 2.00, 345.44], ["met5", 2618.00, 345.44], ["met5", 2.00, 372.64], ["met5", 2618.00, 372.64], ["met5", 2.00, 399.84], ["met5", 2618.00, 399.84], ["met5", 2.00, 427.04], ["met5", 2618.00, 427.04], ["met5", 2.00, 454.24], ["met5", 2618.00, 454.24], ["met5", 2.00, 481.44], ["met5", 2618.00, 481.44], ["met5", 2.00, 508.64], ["met5", 2618.00, 508.64], ["met5", 2.00, 535.84], ["met5", 2618.00, 535.84], ["met5", 2.00, 563.04], ["met5", 2618.00, 563.04], ["met5", 2.00, 590.24], ["met5", 2618.00, 590.24], ["met5", 2.00, 617.44], ["met5", 2618.00, 617.44], ["met5", 2.00, 644.64], ["met5", 2618.00, 644.64], ["met5", 2.00, 671.84], ["met5", 2618.00, 671.84], ["met5", 2.00, 699.04], ["met5", 2618.00, 699.04], ["met5", 2.00, 726.24], ["met5", 2618.00, 726.24], ["met5", 2.00, 753.44], ["met5", 2618.00, 753.44], ["met5", 2.00, 780.64], ["met5", 2618.00, 780.64], ["met5", 2.00, 807.84], ["met5", 2618.00, 807.84], ["met5", 2.00, 835.04], ["met5", 2618.00, 835.04], ["met5", 2.00, 862.24], ["met5", 2618.00, 862.24], ["met5", 2.00, 889.44], ["met5", 2618.00, 889.44], ["met5", 2.00, 916.64], ["met5", 2618.00, 916.64], ["met5", 2.00, 943.84], ["met5", 2618.00, 943.84], ["met5", 2.00, 971.04], ["met5", 2618.00, 971.04], ["met5", 2.00, 998.24], ["met5", 2618.00, 998.24], ["met5", 2.00, 1025.44], ["met5", 2618.00, 1025.44], ["met5", 2.00, 1052.64], ["met5", 2618.00, 1052.64], ["met5", 2.00, 1079.84], ["met5", 2618.00, 1079.84], ["met5", 2.00, 1107.04], ["met5", 2618.00, 1107.04], ["met5", 2.00, 1134.24], ["met5", 2618.00, 1134.24], ["met5", 2.00, 1161.44], ["met5", 2618.00, 1161.44], ["met5", 2.00, 1188.64], ["met5", 2618.00, 1188.64], ["met5", 2.00, 1215.84], ["met5", 2618.00, 1215.84], ["met5", 2.00, 1243.04], ["met5", 2618.00, 1243.04], ["met5", 2.00, 1270.24], ["met5", 2618.00, 1270.24], ["met5", 2.00, 1297.44], ["met5", 2618.00, 1297.44]]

# Release 1.1 sets the track update at 880 cycles at most, so a 32-track scan takes
# 32 (880 + 2) + 1 cycles at most.
[[goal]]
figure = "bench_scan_cycles"
max = 28225

# Release 1.3 sets the power of the workload's scan window at 160 mW at most (15% below
# release 1.2.1's 187.8 mW), with the [power] settings above unchanged.
[[goal]]
figure = "power_mw"
max = 160

# The run-time LEF adds antenna gate area to the inputs. The SRAM has a typical view only: the
# view of each other corner is the typical tables scaled by the kit's standard-cell ratio at
# that corner's cells (specification, Corners), so it is an estimate. The RC corners take the
# view of their cells.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tech/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { ss_100C_1v60 = "build/tech/lib/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60_estimate.lib", ss_n40C_1v60 = "build/tech/lib/sky130_sram_1kbyte_1rw1r_32x256_8_ss_n40C_1v60_estimate.lib", ss_100C_1v60_rcmin = "build/tech/lib/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60_estimate.lib", tt_025C_1v80 = "build/tech/lib/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib", ff_n40C_1v95 = "build/tech/lib/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95_estimate.lib", ff_100C_1v95 = "build/tech/lib/sky130_sram_1kbyte_1rw1r_32x256_8_ff_100C_1v95_estimate.lib", ff_n40C_1v95_rcmax = "build/tech/lib/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95_estimate.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by placement"

# APB3 without wait states: the slave answers from the setup phase, so penable and the
# byte offset carry nothing it needs. The top 22 bits of the detection word are reserved.
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "detection_data[106]", "detection_data[107]", "detection_data[108]", "detection_data[109]", "detection_data[110]", "detection_data[111]", "detection_data[112]", "detection_data[113]", "detection_data[114]", "detection_data[115]", "detection_data[116]", "detection_data[117]", "detection_data[118]", "detection_data[119]", "detection_data[120]", "detection_data[121]", "detection_data[122]", "detection_data[123]", "detection_data[124]", "detection_data[125]", "detection_data[126]", "detection_data[127]"]
reason = "the interface ignores these bits: the APB byte offset, the access phase of a slave that never waits, and the reserved field of the detection word"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request_q", "u_config_crossing.ack_q", "u_config_crossing.cfg_ready_o"]
reason = "four-phase request and acknowledge of the configuration commit, and the core-ready status, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_idle_q"]
reason = "the core-idle level, a register on clk, into a two-flop synchronizer on pclk without reset, read in STATUS[3]"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.snapshot_q"]
reason = "the snapshot is held from commit to acknowledge and is copied only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q"]
modes = ["func"]
reason = "core reset pin, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1_q", "u_apb_reset.stage2_q"]
modes = ["func"]
reason = "APB reset pin, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_q"]
modes = ["func"]
reason = "the core's synchronized reset clears the APB side's view of the core at once and is released through a pclk synchronizer"

# The SRAM's own 0.04 ns limit on its address and mask pins is met by no cell of the kit.
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the macro's Liberty sets 0.04 ns on its address and mask inputs, below any cell's output slew; they are held to the SDC's limit"
