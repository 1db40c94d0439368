BENCH_DIR := build/bench
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 12.5
BENCH_RUNS := workload init backpressure commit turn_gate ct_turns errors azimuth_wrap \
              reset_core reset_apb cycles apb_map
# The RTL list is the top Makefile's, or every file in rtl/ with the packages first.
BENCH_RTL = $(or $(RTL_FILES),$(sort $(wildcard rtl/*_pkg.sv)) \
            $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))
BENCH_MODELS = $(sort $(wildcard tb/models/*.sv tests/models/*.sv))

# FILE LISTS
$(BENCH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) tb/dulcimer_imm_tb.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(BENCH_DIR)/reset_x.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) tb/reset_x_tb.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# TOP TESTBENCH
# A run passes only when the simulator exits cleanly and its last line is BENCH PASS.
.PHONY: bench $(addprefix bench-,$(BENCH_RUNS))
bench: $(addprefix bench-,$(BENCH_RUNS))

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_DIR)/files.f
	@$(SIMULATE) -f $(BENCH_DIR)/files.f --top dulcimer_imm_tb --seed $(BENCH_SEED) \
	    +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1 \
	    && tail -n 1 $(BENCH_DIR)/$*.log | grep -qx 'BENCH PASS' \
	    && echo "PASS $*" \
	    || { tail -n 20 $(BENCH_DIR)/$*.log; echo "FAIL $* (see $(BENCH_DIR)/$*.log)"; exit 1; }

# Two-state build of the same runs, to hold their total time to the sign-off budget.
# Its binary prints a summary after the last line of the testbench, which is skipped.
.PHONY: bench-fast
bench-fast: $(BENCH_DIR)/files.f
	@rm -rf $(BENCH_DIR)/fast
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module dulcimer_imm_tb \
	    -Mdir $(BENCH_DIR)/fast -o bench -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/fast.log 2>&1 \
	    || { tail -n 30 $(BENCH_DIR)/fast.log; exit 1; }
	@start=$$(date +%s%N); status=0; \
	for run in $(BENCH_RUNS); do \
	    if $(BENCH_DIR)/fast/bench +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	            > $(BENCH_DIR)/fast_$$run.log 2>&1 \
	        && grep -v '^- ' $(BENCH_DIR)/fast_$$run.log | tail -n 1 | grep -qx 'BENCH PASS'; then echo "PASS $$run"; \
	    else echo "FAIL $$run (see $(BENCH_DIR)/fast_$$run.log)"; status=1; fi; \
	done; \
	echo "all runs: $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	exit $$status

# FOUR-STATE RESET CHECK
.PHONY: reset-x
reset-x: $(BENCH_DIR)/reset_x.f
	@$(SIMULATE) -f $(BENCH_DIR)/reset_x.f --top reset_x_tb --seed $(BENCH_SEED) > $(BENCH_DIR)/reset_x.log 2>&1 \
	    && tail -n 1 $(BENCH_DIR)/reset_x.log | grep -qx 'BENCH PASS' \
	    && echo "PASS reset-x" \
	    || { tail -n 20 $(BENCH_DIR)/reset_x.log; echo "FAIL reset-x (see $(BENCH_DIR)/reset_x.log)"; exit 1; }
