include = "signoff/dulcimer_imm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/dulcimer_imm.v"
def = "build/flow/4_place.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The run-time LEF adds antenna gate area to the inputs; the slow and fast views are
# the typical tables scaled by the kit's standard-cell ratios, so they are estimates.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tech/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "build/tech/lib/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60_estimate.lib", typical = "build/tech/lib/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib", fast = "build/tech/lib/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95_estimate.lib" }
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
