GATING_DIR := build/gating
GATING_HELD_DIR := $(GATING_DIR)/held_open
GATING_HELD_STAGE ?= 3
GATING_HELD_SOURCE ?= rtl
GATING_MONITOR := tests/gating/gate_monitor.sv
GATING_RUN = --top dulcimer_imm_tb --seed $(BENCH_SEED) +test=workload +period_ns=$(BENCH_PERIOD_NS)

# PREDICTED LOADS
$(GATING_DIR)/gate_loads.json: model/gate_loads.py model/program.py $(wildcard rtl/*_pkg.sv)
	@mkdir -p $(@D)
	cd model && $(PYTHON) gate_loads.py --json $(abspath $@) > $(abspath $(@D))/gate_loads.txt

# WORKLOAD RUNS
# $(call gating_check,DIR,RTL FILES) runs the workload once to learn the window, once more with a
# monitor bound to every clock gate, and compares the edges with the loads.
define gating_check
	@mkdir -p $1
	@printf '%s\n' $2 $(BENCH_MODELS) tb/dulcimer_imm_tb.sv > $1/window.f
	@printf '%s\n' $2 $(BENCH_MODELS) tb/dulcimer_imm_tb.sv $(GATING_MONITOR) > $1/edges.f
	$(SIMULATE) -f $1/window.f $(GATING_RUN) > $1/window.log 2>&1 || { tail -n 20 $1/window.log; exit 1; }
	start=$$(sed -n 's/^FIGURE scan_start_ns \([0-9]*\)$$/\1/p' $1/window.log); \
	end=$$(sed -n 's/^FIGURE scan_end_ns \([0-9]*\)$$/\1/p' $1/window.log); \
	[ -n "$$start" ] && [ -n "$$end" ] || { echo "no workload window in $1/window.log"; exit 1; }; \
	$(SIMULATE) -f $1/edges.f $(GATING_RUN) +gating_start_ns=$$start +gating_end_ns=$$end \
	    > $1/edges.log 2>&1 || { tail -n 20 $1/edges.log; exit 1; }
endef

.PHONY: gating-check gating-check-held-open
gating-check: $(GATING_DIR)/gate_loads.json
	$(call gating_check,$(GATING_DIR),$(BENCH_RTL))
	$(PYTHON) scripts/check_gating.py --window-log $(GATING_DIR)/window.log --log $(GATING_DIR)/edges.log \
	    --loads $< | tee $(GATING_DIR)/check.log
	$(PYTHON) tests/gating/test_check_gating.py --window-log $(GATING_DIR)/window.log \
	    --log $(GATING_DIR)/edges.log --loads $< | tee $(GATING_DIR)/damaged_runs.log

# The copy holds one multiply-add stage gate open in every lane. The testbench still passes on it,
# so only this check can see it, and the target passes when the check fails on that stage alone.
gating-check-held-open: $(GATING_DIR)/gate_loads.json
	$(PYTHON) tests/gating/hold_stage_open.py --rtl $(GATING_HELD_SOURCE) --out $(GATING_HELD_DIR)/rtl --stage $(GATING_HELD_STAGE)
	$(call gating_check,$(GATING_HELD_DIR),$(patsubst rtl/%,$(GATING_HELD_DIR)/rtl/%,$(BENCH_RTL)))
	@echo "expected: GATING FAIL, with the stage $(GATING_HELD_STAGE) gate of every lane out of bounds"
	@status=0; $(PYTHON) scripts/check_gating.py --window-log $(GATING_HELD_DIR)/window.log \
	    --log $(GATING_HELD_DIR)/edges.log --loads $< > $(GATING_HELD_DIR)/check.log || status=$$?; \
	cat $(GATING_HELD_DIR)/check.log; \
	failed=$$(grep -c '^  FAIL ' $(GATING_HELD_DIR)/check.log || true); \
	held=$$(grep -c '^  FAIL [^ ]*\.g_stage\[$(GATING_HELD_STAGE)\]\.u_stage_gate:' $(GATING_HELD_DIR)/check.log || true); \
	if [ $$status -eq 1 ] && [ $$held -eq 4 ] && [ $$failed -eq 4 ]; then \
	    echo "HELD-OPEN PASS: the check failed on the held stage gate of all 4 lanes and nothing else"; \
	else \
	    echo "HELD-OPEN FAIL: exit $$status, $$held held stage gates and $$failed gates out of bounds"; exit 1; \
	fi
