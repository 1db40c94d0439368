MODEL_DIR := build/model
MODEL_CASES := workload init backpressure commit turn_gate ct_turns errors azimuth_wrap reset_core \
               reset_apb cycles

.PHONY: model-test cases schedule cases-check schedule-check bound bound-levers step-order placement-sweep

# REFERENCE MODEL TESTS
model-test: schedule-check cases-check
	cd model && $(PYTHON) test_float.py
	cd model && $(PYTHON) test_program.py
	cd model && $(PYTHON) test_placer.py
	cd model && $(PYTHON) banks.py

# GENERATED FILES
schedule:
	cd model && $(PYTHON) write_schedule.py

# The window order of the written placement (release 1.1's first program) takes about ten minutes
# to search on 8 workers. It is committed in model/step_order.py; the block's program no longer
# reads it.
step-order:
	cd model && $(PYTHON) search_order.py --seed 3 --workers 8

# Slots of the list placement at each delay weight (model/list_placer.py). About ten seconds.
placement-sweep:
	@mkdir -p $(MODEL_DIR)
	cd model && $(PYTHON) list_placer.py --workers 8 | tee $(abspath $(MODEL_DIR))/placement_sweep.txt

# UPDATE BOUND
bound:
	@mkdir -p $(MODEL_DIR)
	cd model && $(PYTHON) bound.py | tee $(abspath $(MODEL_DIR))/bound.txt

# The bound's last lines under each lever of the plan alone and all together, with the program's two
# register windows and with a third for CV (specification, Update bound). About a minute.
BOUND_LEVERS := "--loop-distance 14" "--free-copies --loop-distance 14" "--refined-seeds" \
                "--test-distance 7 --loop-distance 14" "--loop-distance 6" "--accumulate 1" "--lane-sum-tree" \
                "--cordic-latency 21 --cordic-interval 20 --mixing-latency 4 --loop-distance 14" \
                "--refined-seeds --lane-sum-tree --loop-distance 6 --accumulate 1 --test-distance 7 \
                 --cordic-latency 21 --cordic-interval 20 --mixing-latency 4" "--all-levers"

bound-levers:
	@mkdir -p $(MODEL_DIR)
	@rm -f $(MODEL_DIR)/bound_levers.txt
	@for windows in 2 3; do for lever in $(BOUND_LEVERS); do \
	    echo "== windows $$windows $$lever" | tee -a $(MODEL_DIR)/bound_levers.txt; \
	    (cd model && $(PYTHON) bound.py --windows $$windows $$lever | tail -n 2) \
	        | tee -a $(MODEL_DIR)/bound_levers.txt; \
	done; done

cases:
	cd model && $(PYTHON) gen_cases.py

# The committed program and cases must equal what the model writes now.
schedule-check:
	@mkdir -p $(MODEL_DIR)
	cd model && $(PYTHON) write_schedule.py $(abspath $(MODEL_DIR))/schedule_pkg.sv
	cmp $(MODEL_DIR)/schedule_pkg.sv rtl/schedule_pkg.sv && echo "PASS schedule_pkg.sv is current"

cases-check:
	@rm -rf $(MODEL_DIR)/cases
	cd model && $(PYTHON) gen_cases.py $(abspath $(MODEL_DIR))/cases
	@for name in $(MODEL_CASES); do cmp $(MODEL_DIR)/cases/$$name.mem tests/cases/$$name.mem || exit 1; done
	@test "$$(ls $(MODEL_DIR)/cases | wc -l)" -eq "$(words $(MODEL_CASES))"
	@echo "PASS tests/cases are current"
