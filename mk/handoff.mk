# HAND-OFF VIEWS
# Timing models are written from the functional SDC without its driving cells, which would
# count into every arc of the model.
HANDOFF_DIR := build/handoff

# SIGN-OFF CORNERS
# The seven corners of the locked limits (signoff/*.limits.toml), each with the library key of
# its cells and SRAM views (build/tech/tech.mk) and its RC corner, as flow/settings.tcl gives
# them (corner_signoff_name, corner_cells, corner_rc). The typical corner is no corner of the
# flow and takes the typical views and nominal RC. flow/handoff.tcl fails a model whose corner
# this table and the settings disagree on.
HANDOFF_CORNERS := ss_100C_1v60 ss_n40C_1v60 ss_100C_1v60_rcmin tt_025C_1v80 ff_n40C_1v95 ff_100C_1v95 ff_n40C_1v95_rcmax
HANDOFF_CELLS_ss_100C_1v60 := SLOW
HANDOFF_CELLS_ss_n40C_1v60 := COLD
HANDOFF_CELLS_ss_100C_1v60_rcmin := SLOW
HANDOFF_CELLS_tt_025C_1v80 := TYPICAL
HANDOFF_CELLS_ff_n40C_1v95 := FAST
HANDOFF_CELLS_ff_100C_1v95 := HOT
HANDOFF_CELLS_ff_n40C_1v95_rcmax := FAST
HANDOFF_RC_ss_100C_1v60 := max
HANDOFF_RC_ss_n40C_1v60 := max
HANDOFF_RC_ss_100C_1v60_rcmin := min
HANDOFF_RC_tt_025C_1v80 := nom
HANDOFF_RC_ff_n40C_1v95 := min
HANDOFF_RC_ff_100C_1v95 := min
HANDOFF_RC_ff_n40C_1v95_rcmax := max
HANDOFF_RCS := max nom min
# $(call handoff_liberty,CORNER), $(call handoff_spef,CORNER): the corner's Liberty views and SPEF.
handoff_liberty = $(CELL_LIB_$(HANDOFF_CELLS_$1)) $(MEMORY_LIBS_$(HANDOFF_CELLS_$1))
handoff_spef = $(HANDOFF_DIR)/$(TOP)_$(HANDOFF_RC_$1).spef
HANDOFF_SPEFS = $(foreach rc,$(HANDOFF_RCS),$(HANDOFF_DIR)/$(TOP)_$(rc).spef)
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP), .gds .lef .v _pins.csv _scan_chains.txt) \
    $(HANDOFF_MODELS) $(HANDOFF_SPEFS) $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/func_100.sdc $(HANDOFF_DIR)/shift.sdc

$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/8_eco.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(FLOW_DIR)/8_eco.v
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_scan_chains.txt: $(FLOW_DIR)/3_scan_chains.txt
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# PLAIN SDC
# Each mode's SDC is replayed on the routed block at all seven corners, each with its RC corner's
# parasitics, and written with the mean clock arrival of every clock resolved to the register
# clock pin nearest the mean at every corner. The functional SDC is written once for each speed
# grade, with the grade's period.
HANDOFF_MODE_func := func
HANDOFF_MODE_func_100 := func
HANDOFF_MODE_shift := shift
HANDOFF_PERIOD_func := 12.5
HANDOFF_PERIOD_func_100 := 10.0
HANDOFF_PERIOD_shift := $(CLK_PERIOD)

define handoff_plain_sdc
$(HANDOFF_DIR)/$1.sdc: constraints/$(HANDOFF_MODE_$1).sdc $(FLOW_DIR)/8_eco.odb $(HANDOFF_SPEFS) flow/handoff_sdc.tcl \
        $(FLOW_COMMON) $(FLOW_SHIFT_SDC)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(HANDOFF_MODE_$1) HANDOFF_SDC=$$@ THREADS=$(THREADS) \
	    CLK_PERIOD=$(HANDOFF_PERIOD_$1) $(FLOW_RUN) flow/handoff_sdc.tcl \
	    > $(HANDOFF_DIR)/$1_sdc.log 2>&1 || $(call flow_log,$(HANDOFF_DIR)/$1_sdc.log)
	grep -h 'FLOW-INFO' $(HANDOFF_DIR)/$1_sdc.log
endef
$(foreach view,func func_100 shift,$(eval $(call handoff_plain_sdc,$(view))))

# The reset ports keep their removal checks in the models, which show them as clocked recovery
# and removal; their latency-free bound stays in the SDC for the parent.
$(HANDOFF_DIR)/model.sdc: $(HANDOFF_DIR)/func.sdc
	grep -v -e '^set_driving_cell' -e '^set_false_path -hold -from \[get_ports ' $< > $@

$(HANDOFF_DIR)/$(TOP)_pins.csv: $(FLOW_DIR)/8_eco.odb flow/handoff.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=pins $(FLOW_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/pins.log 2>&1 \
	    || $(call flow_log,$(HANDOFF_DIR)/pins.log)

# The hand-off LEF is the abstract of mk/abstract.mk.
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/$(TOP)_abstract.lef
	cp $< $@

# PARASITICS AND TIMING MODELS
# The parasitics are extracted from the routed DEF as sign-off extracts them (flow/handoff_spef.tcl),
# one RC corner a session. A model is written at each sign-off corner from that corner's views and
# its RC corner's SPEF, one corner a session: with several loaded, a model takes the slow
# corner's clock-to-output.
$(HANDOFF_SPEFS): $(HANDOFF_DIR)/$(TOP)_%.spef: $(FLOW_DIR)/8_eco.def flow/handoff_spef.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RC=$* FLOW_DIR=$(FLOW_DIR) TECH_DIR=$(TECH_DIR) \
	    $(OPENROAD) -no_init -exit flow/handoff_spef.tcl > $(HANDOFF_DIR)/$*_spef.log 2>&1 \
	    || $(call flow_log,$(HANDOFF_DIR)/$*_spef.log)
	grep -h 'FLOW-INFO' $(HANDOFF_DIR)/$*_spef.log

define handoff_model
$(HANDOFF_DIR)/$(TOP)_$1.lib: $(FLOW_DIR)/8_eco.odb $(HANDOFF_DIR)/model.sdc $(call handoff_spef,$1) flow/handoff.tcl $(FLOW_COMMON)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=model HANDOFF_CORNER=$1 HANDOFF_RC=$(HANDOFF_RC_$1) \
	    HANDOFF_MODEL_SDC=$(HANDOFF_DIR)/model.sdc THREADS=$(THREADS) \
	    $(FLOW_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/$1_model.log 2>&1 || $(call flow_log,$(HANDOFF_DIR)/$1_model.log)
	grep -h 'FLOW-INFO' $(HANDOFF_DIR)/$1_model.log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(corner))))

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# HAND-OFF CHECKS
# The SDC check compares with the sign-off report of the same layout, so it runs after sign-off.
# Each session must end on its own PASS line: an exit status alone passes nothing.
STA ?= sta
HANDOFF_MODES := func func_100 shift
HANDOFF_CHECK_DIR = $(HANDOFF_DIR)/check
HANDOFF_CHECK_TIMEOUT := 1800
HANDOFF_SIGNOFF_REPORT := build/signoff/$(TOP)/report.json
HANDOFF_REPORT_func := $(HANDOFF_SIGNOFF_REPORT)
HANDOFF_REPORT_func_100 := build/signoff/$(TOP)_100/report.json
HANDOFF_REPORT_shift := $(HANDOFF_SIGNOFF_REPORT)
HANDOFF_SIGNOFF_LAYOUT = $(FLOW_DIR)/8_eco.def
HANDOFF_SDC_TOLERANCE_PCT := 2
# The hand-off SPEF's wire capacitance against sign-off's at the corner: the RC corners are some
# 10% apart, and the same extraction of the same layout agrees to a few fF.
HANDOFF_SPEF_TOLERANCE_PCT := 0.1
HANDOFF_MODEL_TOLERANCE_PCT := 5
HANDOFF_MODEL_TOLERANCE_NS := 0.05
HANDOFF_STA = timeout $(HANDOFF_CHECK_TIMEOUT) $(STA) -no_splash -no_init -threads 1 -exit
HANDOFF_LAYOUT_TIMER = timeout $(HANDOFF_CHECK_TIMEOUT) $(PLACE_ROUTE) -threads 1 -exit

# $(call handoff_result,LOG,TAG): the check's own lines, and a pass only on its PASS line.
handoff_result = grep -h '^$2' $1 || tail -20 $1; grep -q '^$2 PASS' $1

# The SDC of each mode is checked at every sign-off corner, with that corner's views and SPEF.
define handoff_sdc_check
$(HANDOFF_CHECK_DIR)/sdc_$1_$2.pass: $(HANDOFF_DIR)/$1.sdc $(HANDOFF_DIR)/$(TOP).v $(call handoff_spef,$2) \
        $(HANDOFF_REPORT_$1) scripts/check_handoff_sdc.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	CHECK_MODE=$(HANDOFF_MODE_$1) CHECK_CORNER=$2 CHECK_SDC=$(HANDOFF_DIR)/$1.sdc \
	    CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v CHECK_SPEF=$(call handoff_spef,$2) CHECK_TOP=$(TOP) \
	    CHECK_LIBERTY="$(call handoff_liberty,$2)" CHECK_REPORT=$(HANDOFF_REPORT_$1) \
	    CHECK_LAYOUT=$(HANDOFF_SIGNOFF_LAYOUT) CHECK_TOLERANCE_PCT=$(HANDOFF_SDC_TOLERANCE_PCT) \
	    CHECK_SPEF_TOLERANCE_PCT=$(HANDOFF_SPEF_TOLERANCE_PCT) \
	    $(HANDOFF_STA) scripts/check_handoff_sdc.tcl > $(HANDOFF_CHECK_DIR)/sdc_$1_$2.log 2>&1 || true
	$(call handoff_result,$(HANDOFF_CHECK_DIR)/sdc_$1_$2.log,HANDOFF-SDC)
	touch $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_check,$(mode),$(corner)))))

# The routed netlist is timed first, and writes the figures and the wrapper that the model's
# session reads. It is timed by the layout tool that writes the models, because that tool times
# the inputs of a gate that carry one signal as switching together and the open timer does not.
# The early delays then differ, and hold at two APB address inputs read 85 ps apart. Every
# sign-off corner's model is checked against the netlist with that corner's views and SPEF.
define handoff_model_check
$(HANDOFF_CHECK_DIR)/model_$1.pass: $(HANDOFF_DIR)/$(TOP)_$1.lib $(HANDOFF_DIR)/model.sdc $(HANDOFF_DIR)/$(TOP).v \
        $(call handoff_spef,$1) scripts/check_handoff_models.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	CHECK_VIEW=netlist CHECK_CORNER=$1 CHECK_TOP=$(TOP) CHECK_SDC=$(HANDOFF_DIR)/model.sdc CHECK_DIR=$(HANDOFF_CHECK_DIR) \
	    CHECK_LIBERTY="$(call handoff_liberty,$1)" CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v CHECK_SPEF=$(call handoff_spef,$1) \
	    $(HANDOFF_LAYOUT_TIMER) scripts/check_handoff_models.tcl > $(HANDOFF_CHECK_DIR)/model_$1_netlist.log 2>&1 || true
	$(call handoff_result,$(HANDOFF_CHECK_DIR)/model_$1_netlist.log,HANDOFF-MODEL)
	CHECK_VIEW=model CHECK_CORNER=$1 CHECK_TOP=$(TOP) CHECK_SDC=$(HANDOFF_DIR)/model.sdc CHECK_DIR=$(HANDOFF_CHECK_DIR) \
	    CHECK_LIBERTY=$(HANDOFF_DIR)/$(TOP)_$1.lib CHECK_TOLERANCE_PCT=$(HANDOFF_MODEL_TOLERANCE_PCT) CHECK_TOLERANCE_NS=$(HANDOFF_MODEL_TOLERANCE_NS) \
	    $(HANDOFF_STA) scripts/check_handoff_models.tcl > $(HANDOFF_CHECK_DIR)/model_$1.log 2>&1 || true
	$(call handoff_result,$(HANDOFF_CHECK_DIR)/model_$1.log,HANDOFF-MODEL)
	touch $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_check,$(corner))))

.PHONY: check-handoff-sdc check-handoff-models check-handoff
check-handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/sdc_$(mode)_$(corner).pass))
check-handoff-models: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/model_$(corner).pass)
check-handoff: check-handoff-sdc check-handoff-models
