include = ["signoff/dulcimer_imm.limits.toml", "signoff/dulcimer_imm_common.toml"]
design = "design.json"
patience = 4

[vars]
layout = "build/flow"                 # -D layout=FOLDER judges a kept copy of a run

[files]
synth = "$layout/1_synth.v"
def = "$layout/8_eco.def"
gds = "$layout/8_eco.gds"

# The 80 MHz grade: the mode files take their periods from these variables.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "12.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SHIFT_PERIOD = "50.0" }
