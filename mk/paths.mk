# REGISTER PATHS
# The worst register-to-register setup path at the two slow corners of max RC and hold path at
# the three fast corners, timed in a fresh session on the hand-off views, one corner a session,
# for the records. The corners' views and SPEFs are those of mk/handoff.mk (HANDOFF_CELLS_*,
# HANDOFF_RC_*), which is read first.
HANDOFF_DIR ?= build/handoff
REGISTER_SETUP_CORNERS := ss_100C_1v60 ss_n40C_1v60
REGISTER_HOLD_CORNERS := ff_n40C_1v95 ff_100C_1v95 ff_n40C_1v95_rcmax
REGISTER_PATH_DIR = $(HANDOFF_DIR)/paths
REGISTER_PATHS := $(HANDOFF_DIR)/register_paths.txt
# The same paths under the 100 MHz grade's SDC.
REGISTER_PATHS_100 := $(HANDOFF_DIR)/register_paths_100.txt

# $(call register_path_rule,GRADE,SIDE,CORNER): one corner's path under the grade's SDC.
define register_path_rule
$(REGISTER_PATH_DIR)/$1_$3.txt: $(HANDOFF_DIR)/$1.sdc $(HANDOFF_DIR)/$(TOP).v $(call handoff_spef,$3) scripts/register_paths.tcl
	@mkdir -p $(REGISTER_PATH_DIR)
	PATH_SIDE=$2 PATH_CORNER=$3 PATH_TOP=$(TOP) PATH_SDC=$(HANDOFF_DIR)/$1.sdc \
	    PATH_LIBERTY="$(call handoff_liberty,$3)" PATH_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	    PATH_SPEF=$(call handoff_spef,$3) timeout 1800 $(STA) -no_splash -no_init -exit scripts/register_paths.tcl \
	    > $(REGISTER_PATH_DIR)/$1_$3.log 2>&1 || true
	grep -h '^REGISTER' $(REGISTER_PATH_DIR)/$1_$3.log || tail -20 $(REGISTER_PATH_DIR)/$1_$3.log
	grep -q '^REGISTER PASS' $(REGISTER_PATH_DIR)/$1_$3.log
	grep -h '^REGISTER [sh]' $(REGISTER_PATH_DIR)/$1_$3.log > $$@
endef
$(foreach grade,func func_100,$(foreach corner,$(REGISTER_SETUP_CORNERS),$(eval $(call register_path_rule,$(grade),max,$(corner)))) \
    $(foreach corner,$(REGISTER_HOLD_CORNERS),$(eval $(call register_path_rule,$(grade),min,$(corner)))))

register_path_parts = $(foreach corner,$(REGISTER_SETUP_CORNERS) $(REGISTER_HOLD_CORNERS),$(REGISTER_PATH_DIR)/$1_$(corner).txt)

$(REGISTER_PATHS): $(call register_path_parts,func)
	cat $^ > $@
	cat $@

$(REGISTER_PATHS_100): $(call register_path_parts,func_100)
	cat $^ > $@
	cat $@

.PHONY: register-paths
register-paths: $(REGISTER_PATHS) $(REGISTER_PATHS_100)
