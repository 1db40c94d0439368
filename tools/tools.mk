SIMULATE    ?= poppy sim
VERILATE    ?= poppy verilate
SYNTHESIZE  ?= gatesyn
PLACE_ROUTE ?= laypnr
EQUIV_CHECK ?= eqcheck
OPENROAD    ?= openroad
PYTHON      ?= python3
THREADS     ?= 4

# Synthesis log lines worth showing after every run: a relaxed clock and an unproved step.
SYNTH_LOG_NOTES := FLOW-04[0-2]|PROOF-001

# Hook sourced by the clock tree stage, for options that only laypnr's tree builder takes.
FLOW_CTS_HOOK := tools/cts_hook.tcl

# Hook sourced by the ECO stage, for options that only laypnr's repair takes.
FLOW_ECO_HOOK := tools/eco_hook.tcl

# Hook sourced wherever wires are estimated, for laypnr's crowding factors on layer capacitance.
FLOW_WIRE_HOOK := tools/wire_hook.tcl
