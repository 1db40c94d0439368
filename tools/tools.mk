SIMULATE    ?= poppy sim
VERILATE    ?= poppy verilate
SYNTHESIZE  ?= gatesyn
PLACE_ROUTE ?= laypnr
EQUIV_CHECK ?= eqcheck
OPENROAD    ?= openroad
PYTHON      ?= python3
THREADS     ?= 4
