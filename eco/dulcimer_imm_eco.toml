include = ["signoff/dulcimer_imm.limits.toml", "signoff/dulcimer_imm_common.toml"]
name = "dulcimer_imm-eco"
design = "build/eco/design.json"
patience = 4

[vars]
base = "build/flow"                   # release 1.2's routed layout, the start of the change
eco = "build/eco/flow"                # -D base=FOLDER -D eco=FOLDER judges kept copies

# Release 1.2.1: the patched RTL as synthesized, laid onto release 1.2's spares in metal only.
[files]
synth = "build/eco/synth/dulcimer_imm.v"
def = "$eco/9_eco.def"
gds = "$eco/9_eco.gds"

[frozen]
start = "$base/8_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["li1", "mcon", "via4", "met5"]
reason = "release 1.2.1 is a metal-only change of release 1.2: the same cells in the same places, and only met1 to met4 and via to via3 may change"

# STATUS[3]: the core's idle level, a register on clk, into a two-flop pclk synchronizer
# without reset. Both are spare flops of release 1.2; their outputs carry the RTL's names.
[[crossing]]
scheme = "synchroniser"
from = ["core_idle_q"]
reason = "the core-idle level into a two-flop synchronizer on pclk, read in STATUS[3]"
