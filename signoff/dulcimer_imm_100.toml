# The 100 MHz speed grade: the same layout as signoff/dulcimer_imm.toml, with clk at 10.0 ns.
include = ["signoff/dulcimer_imm_100.limits.toml", "signoff/dulcimer_imm_common.toml"]
design = "design_100.json"
patience = 4

[vars]
layout = "build/flow"                 # -D layout=FOLDER judges a kept copy of a run

[files]
synth = "$layout/1_synth.v"
def = "$layout/8_eco.def"
gds = "$layout/8_eco.gds"

# The mode files take their periods from these variables.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SHIFT_PERIOD = "50.0" }
