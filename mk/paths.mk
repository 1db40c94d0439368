# REGISTER PATHS
# The worst register-to-register setup path at the slow corner and hold path at the fast corner,
# timed in a fresh session on the hand-off views, for the records.
HANDOFF_DIR ?= build/handoff
REGISTER_PATHS := $(HANDOFF_DIR)/register_paths.txt
register_path_run = PATH_SIDE=$1 PATH_CORNER=$2 PATH_TOP=$(TOP) PATH_SDC=$(HANDOFF_DIR)/$(or $5,func).sdc \
    PATH_LIBERTY="$(CELL_LIB_$3) $(MEMORY_LIBS_$3)" PATH_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
    PATH_SPEF=$(HANDOFF_DIR)/$(TOP)_$4.spef timeout 1800 $(STA) -no_splash -no_init -exit scripts/register_paths.tcl

$(REGISTER_PATHS): $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_slow.spef \
        $(HANDOFF_DIR)/$(TOP)_fast.spef scripts/register_paths.tcl
	$(call register_path_run,max,ss_100C_1v60,SLOW,slow) > $@.slow 2>&1 || true
	$(call register_path_run,min,ff_n40C_1v95,FAST,fast) > $@.fast 2>&1 || true
	grep -h '^REGISTER' $@.slow $@.fast
	grep -q '^REGISTER PASS' $@.slow && grep -q '^REGISTER PASS' $@.fast
	grep -h '^REGISTER [sh]' $@.slow $@.fast > $@

# The same paths under the 100 MHz grade's SDC.
REGISTER_PATHS_100 := $(HANDOFF_DIR)/register_paths_100.txt

$(REGISTER_PATHS_100): $(HANDOFF_DIR)/func_100.sdc $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_slow.spef \
        $(HANDOFF_DIR)/$(TOP)_fast.spef scripts/register_paths.tcl
	$(call register_path_run,max,ss_100C_1v60,SLOW,slow,func_100) > $@.slow 2>&1 || true
	$(call register_path_run,min,ff_n40C_1v95,FAST,fast,func_100) > $@.fast 2>&1 || true
	grep -h '^REGISTER' $@.slow $@.fast
	grep -q '^REGISTER PASS' $@.slow && grep -q '^REGISTER PASS' $@.fast
	grep -h '^REGISTER [sh]' $@.slow $@.fast > $@

.PHONY: register-paths
register-paths: $(REGISTER_PATHS) $(REGISTER_PATHS_100)
