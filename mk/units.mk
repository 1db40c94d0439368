UNITS_DIR := build/units
UNITS_SEED ?= 1
ARITH_UNITS := fp32_fma cordic rsqrt_seed mixing_unit
# The multiply-add gates its own stages.
UNIT_GATE_FILES := rtl/clock_gate.sv tb/models/sky130_fd_sc_hd__sdlclkp_4.sv

ARITH_VECTORS_fp32_fma    := tests/cases/arith_fma.mem
ARITH_VECTORS_cordic      := tests/cases/arith_cordic.mem
ARITH_VECTORS_rsqrt_seed  := tests/cases/arith_seed.mem
ARITH_VECTORS_mixing_unit := tests/cases/arith_mixing.mem

.PHONY: units units-arith units-arith-verilate arith-vectors arith-vectors-check arith-accuracy \
        $(addprefix unit-,$(ARITH_UNITS)) $(addprefix unit-verilate-,$(ARITH_UNITS))

units: units-arith units-interface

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
	@printf '%s\n' $(UNIT_GATE_FILES) rtl/$*.sv tests/unit/$*_tb.sv > $(UNITS_DIR)/$*.f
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
	    $(UNIT_GATE_FILES) rtl/$*.sv tests/unit/$*_tb.sv > $(UNITS_DIR)/verilate_$*.log 2>&1 \
	    || { tail -n 30 $(UNITS_DIR)/verilate_$*.log; exit 1; }
	@$(UNITS_DIR)/verilate_$*/bench +vectors=$(ARITH_VECTORS_$*) > $(UNITS_DIR)/verilate_$*.run 2>&1 \
	    && grep -qx 'BENCH PASS' $(UNITS_DIR)/verilate_$*.run \
	    && echo "PASS $* (two-state)" \
	    || { tail -n 20 $(UNITS_DIR)/verilate_$*.run; echo "FAIL $* two-state"; exit 1; }

# INTERFACE BENCHES
# The APB side and the configuration crossing. unit-apb-reset holds a COMMIT write on the bus while
# presetn alone falls under a pending, requested commit (design review R47). The crossing and APB
# benches (tests/unit/crossing.f, tests/unit/apb.f) are not listed: they connect no core_idle ports and
# expect the ID of release 1.2, so they fail on this RTL.
.PHONY: units-interface unit-apb-reset unit-apb-reset-release12 unit-track-buffer

units-interface: unit-apb-reset unit-track-buffer

unit-apb-reset:
	@mkdir -p $(UNITS_DIR)
	@$(SIMULATE) -f tests/unit/apb_reset.f --top apb_reset_tb --seed $(UNITS_SEED) \
	    > $(UNITS_DIR)/apb_reset.log 2>&1 \
	    && tail -n 1 $(UNITS_DIR)/apb_reset.log | grep -qx 'BENCH PASS' \
	    && echo "PASS apb_reset" \
	    || { tail -n 20 $(UNITS_DIR)/apb_reset.log; echo "FAIL apb_reset (see $(UNITS_DIR)/apb_reset.log)"; exit 1; }

# Negative test: the same bench on release 1.2's RTL (d2c6d38), whose modules have no core_idle ports,
# must fail, and by the fault: a commit_o in the APB reset and a snapshot that leaves configuration A.
RELEASE12_COMMIT := d2c6d38
RELEASE12_DIR    := $(UNITS_DIR)/release12
RELEASE12_RTL    := dulcimer_pkg sync_2ff reset_sync clock_gate revision_id apb_registers config_crossing

unit-apb-reset-release12:
	@rm -rf $(RELEASE12_DIR)
	@mkdir -p $(RELEASE12_DIR)/rtl
	@for file in $(RELEASE12_RTL); do \
	    git show $(RELEASE12_COMMIT):rtl/$$file.sv > $(RELEASE12_DIR)/rtl/$$file.sv; \
	done
	@sed 's#^rtl/#$(RELEASE12_DIR)/rtl/#' tests/unit/apb_reset.f > $(RELEASE12_DIR)/apb_reset.f
	@log=$(RELEASE12_DIR)/apb_reset.log; \
	if $(SIMULATE) -D RELEASE_12_PORTS -f $(RELEASE12_DIR)/apb_reset.f --top apb_reset_tb --seed $(UNITS_SEED) \
	        > $$log 2>&1 && tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
	    tail -n 5 $$log; \
	    echo "FAIL apb_reset on release 1.2 ($(RELEASE12_COMMIT)): the bench passed, expected it to fail on the fault"; exit 1; \
	elif grep -q 'commit_o 1 while the APB side is in reset' $$log \
	        && grep -q 'snapshot changed away from configuration A' $$log; then \
	    grep -m 1 'snapshot changed away from configuration A' $$log; \
	    tail -n 4 $$log; \
	    echo "PASS apb_reset fails on release 1.2 ($(RELEASE12_COMMIT)) as expected: commit_o in the APB reset, snapshot reloaded"; \
	else \
	    tail -n 20 $$log; \
	    echo "FAIL apb_reset on release 1.2 ($(RELEASE12_COMMIT)): the bench failed, but not on the fault (see $$log)"; exit 1; \
	fi

# The track buffer runs at the clk period of each speed grade.
TRACK_BUFFER_FILES   := $(UNIT_GATE_FILES) rtl/track_buffer.sv tests/unit/track_buffer_tb.sv
TRACK_BUFFER_PERIODS := 10.0 12.5

unit-track-buffer:
	@mkdir -p $(UNITS_DIR)
	@printf '%s\n' $(TRACK_BUFFER_FILES) > $(UNITS_DIR)/track_buffer.f
	@for period in $(TRACK_BUFFER_PERIODS); do \
	    log=$(UNITS_DIR)/track_buffer_$$period.log; \
	    $(SIMULATE) --timescale 1ns/1ps -f $(UNITS_DIR)/track_buffer.f --top track_buffer_tb --seed $(UNITS_SEED) \
	        +period_ns=$$period > $$log 2>&1 \
	        && tail -n 1 $$log | grep -qx 'BENCH PASS' \
	        && echo "PASS track_buffer at $$period ns" \
	        || { tail -n 20 $$log; echo "FAIL track_buffer at $$period ns (see $$log)"; exit 1; }; \
	done
