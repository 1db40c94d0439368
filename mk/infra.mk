INFRA_DIR := build/infra/units
INFRA_BENCHES := bank crossing apb
INFRA_SEEDS_bank := 1 2
INFRA_SEEDS_crossing := 1 2 3 4
INFRA_SEEDS_apb := 1

.PHONY: units-infra units-infra-verilate infra-collision \
        $(addprefix infra-,$(INFRA_BENCHES)) $(addprefix infra-verilate-,$(INFRA_BENCHES))

units: units-infra

units-infra: $(addprefix infra-,$(INFRA_BENCHES)) infra-collision

# FOUR-STATE BENCHES
# A run passes only when the simulator exits cleanly and its last line is BENCH PASS.
$(addprefix infra-,$(INFRA_BENCHES)): infra-%:
	@mkdir -p $(INFRA_DIR)
	@for seed in $(INFRA_SEEDS_$*); do \
	    log=$(INFRA_DIR)/$*_$$seed.log; \
	    $(SIMULATE) -f tests/unit/$*.f --top $*_tb --seed $$seed > $$log 2>&1 \
	        && tail -n 1 $$log | grep -qx 'BENCH PASS' \
	        && echo "PASS $* seed $$seed" \
	        || { tail -n 20 $$log; echo "FAIL $* seed $$seed (see $$log)"; exit 1; }; \
	done

# The collision assertion must stop a bench that reads a word at its own write edge.
infra-collision:
	@mkdir -p $(INFRA_DIR)
	@if $(SIMULATE) -f tests/unit/bank.f --top bank_tb --seed 1 +collision > $(INFRA_DIR)/collision.log 2>&1; then \
	    echo "FAIL collision: the bench passed a read at the write edge"; exit 1; fi
	@grep -q 'north word 12 read at its write edge' $(INFRA_DIR)/collision.log \
	    && echo "PASS collision assertion fires" \
	    || { tail -n 20 $(INFRA_DIR)/collision.log; echo "FAIL collision: no assertion message"; exit 1; }

# TWO-STATE BENCHES
units-infra-verilate: $(addprefix infra-verilate-,$(INFRA_BENCHES))

$(addprefix infra-verilate-,$(INFRA_BENCHES)): infra-verilate-%:
	@rm -rf $(INFRA_DIR)/verilate_$*
	@$(VERILATE) --binary --timing --assert -j $(THREADS) --top-module $*_tb -Mdir $(INFRA_DIR)/verilate_$* \
	    -o bench -f tests/unit/$*.f > $(INFRA_DIR)/verilate_$*.log 2>&1 \
	    || { tail -n 30 $(INFRA_DIR)/verilate_$*.log; exit 1; }
	@$(INFRA_DIR)/verilate_$*/bench +seed=1 > $(INFRA_DIR)/verilate_$*.run 2>&1 \
	    && grep -qx 'BENCH PASS' $(INFRA_DIR)/verilate_$*.run \
	    && echo "PASS $* (two-state)" \
	    || { tail -n 20 $(INFRA_DIR)/verilate_$*.run; echo "FAIL $* two-state"; exit 1; }
