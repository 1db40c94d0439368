CORE_DIR := build/core
CORE_SEED ?= 1
CORE_RTL = $(filter-out rtl/schedule_pkg.sv,$(or $(RTL_FILES),$(sort $(wildcard rtl/*_pkg.sv)) \
           $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))))
CORE_MODELS = $(sort $(wildcard tb/models/*.sv tests/models/*.sv))

# FILE LISTS
# The smoke program stands in for the track-update program and lets the bench check record values.
$(CORE_DIR)/smoke.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' --timescale 1ns/1ps +define+SMOKE_PROGRAM $(filter %_pkg.sv,$(CORE_RTL)) \
	    tests/unit/core_smoke_schedule_pkg.sv $(filter-out %_pkg.sv,$(CORE_RTL)) $(CORE_MODELS) \
	    tests/unit/core_smoke_tb.sv > $@

$(CORE_DIR)/program.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' --timescale 1ns/1ps $(filter %_pkg.sv,$(CORE_RTL)) rtl/schedule_pkg.sv \
	    $(filter-out %_pkg.sv,$(CORE_RTL)) $(CORE_MODELS) tests/unit/core_smoke_tb.sv > $@

# CORE SMOKE RUNS
# With the track-update program the records must also equal the reference model's, bit for bit.
.PHONY: units-core core-smoke core-program
units-core: core-smoke core-program

core-smoke core-program: core-%: $(CORE_DIR)/%.f
	@$(SIMULATE) -f $(CORE_DIR)/$*.f --top core_smoke_tb --seed $(CORE_SEED) > $(CORE_DIR)/$*.log 2>&1 \
	    && tail -n 1 $(CORE_DIR)/$*.log | grep -qx 'PASS core_smoke_tb' \
	    || { tail -n 20 $(CORE_DIR)/$*.log; echo "FAIL core $* (see $(CORE_DIR)/$*.log)"; exit 1; }
	@if [ $* = program ]; then \
	    $(PYTHON) tests/unit/core_expect.py > $(CORE_DIR)/program_model.txt \
	    && grep '^RECORD' $(CORE_DIR)/program.log | diff $(CORE_DIR)/program_model.txt - > $(CORE_DIR)/program_diff.txt \
	    || { head -n 20 $(CORE_DIR)/program_diff.txt; echo "FAIL core program: records differ from the model"; exit 1; }; \
	fi
	@echo "PASS core $*"
