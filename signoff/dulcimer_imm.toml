include = "signoff/dulcimer_imm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/dulcimer_imm.v"
def = "build/flow/6_final.def"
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
