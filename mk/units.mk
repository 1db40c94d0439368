UNITS_DIR := build/units
UNITS_SEED ?= 1
ARITH_UNITS := fp32_fma cordic rsqrt_seed mixing_unit

ARITH_VECTORS_fp32_fma    := tests/cases/arith_fma.mem
ARITH_VECTORS_cordic      := tests/cases/arith_cordic.mem
ARITH_VECTORS_rsqrt_seed  := tests/cases/arith_seed.mem
ARITH_VECTORS_mixing_unit := tests/cases/arith_mixing.mem

.PHONY: units units-arith units-arith-verilate arith-vectors arith-vectors-check arith-accuracy \
        $(addprefix unit-,$(ARITH_UNITS)) $(addprefix unit-verilate-,$(ARITH_UNITS))

units: units-arith

# VECTORS
# The committed vectors must be exactly what the model writes today.
arith-vectors:
	$(PYTHON) model/gen_arith_vectors.py tests/cases

arith-vectors-check:
	@rm -rf $(UNITS_DIR)/cases
	@$(PYTHON) model/gen_arith_vectors.py $(UNITS_DIR)/cases > /dev/null
	@for file in $(notdir $(foreach unit,$(ARITH_UNITS),$(ARITH_VECTORS_$(unit)))); do \
	    cmp -s $(UNITS_DIR)/cases/$$file tests/cases/$$file \
	        || { echo "FAIL tests/cases/$$file differs from the model (make arith-vectors)"; exit 1; }; \
	done
	@echo "PASS arith vectors"

# MODEL ACCURACY
arith-accuracy:
	@mkdir -p $(UNITS_DIR)
	@$(PYTHON) model/check_arith.py > $(UNITS_DIR)/accuracy.log 2>&1 \
	    && echo "PASS arith accuracy" \
	    || { cat $(UNITS_DIR)/accuracy.log; echo "FAIL arith accuracy"; exit 1; }

# FOUR-STATE BENCHES
# A bench passes only when the simulator exits cleanly and its last line is BENCH PASS.
units-arith: arith-accuracy arith-vectors-check $(addprefix unit-,$(ARITH_UNITS))

$(addprefix unit-,$(ARITH_UNITS)): unit-%:
	@mkdir -p $(UNITS_DIR)
	@printf '%s\n' rtl/$*.sv tests/unit/$*_tb.sv > $(UNITS_DIR)/$*.f
	@$(SIMULATE) -f $(UNITS_DIR)/$*.f --top $*_tb --seed $(UNITS_SEED) +vectors=$(ARITH_VECTORS_$*) \
	    > $(UNITS_DIR)/$*.log 2>&1 \
	    && tail -n 1 $(UNITS_DIR)/$*.log | grep -qx 'BENCH PASS' \
	    && echo "PASS $*" \
	    || { tail -n 20 $(UNITS_DIR)/$*.log; echo "FAIL $* (see $(UNITS_DIR)/$*.log)"; exit 1; }

# TWO-STATE BENCHES
units-arith-verilate: $(addprefix unit-verilate-,$(ARITH_UNITS))

$(addprefix unit-verilate-,$(ARITH_UNITS)): unit-verilate-%:
	@rm -rf $(UNITS_DIR)/verilate_$*
	@$(VERILATE) --binary --timing -j $(THREADS) --top-module $*_tb -Mdir $(UNITS_DIR)/verilate_$* -o bench \
	    rtl/$*.sv tests/unit/$*_tb.sv > $(UNITS_DIR)/verilate_$*.log 2>&1 \
	    || { tail -n 30 $(UNITS_DIR)/verilate_$*.log; exit 1; }
	@$(UNITS_DIR)/verilate_$*/bench +vectors=$(ARITH_VECTORS_$*) > $(UNITS_DIR)/verilate_$*.run 2>&1 \
	    && grep -qx 'BENCH PASS' $(UNITS_DIR)/verilate_$*.run \
	    && echo "PASS $* (two-state)" \
	    || { tail -n 20 $(UNITS_DIR)/verilate_$*.run; echo "FAIL $* two-state"; exit 1; }
