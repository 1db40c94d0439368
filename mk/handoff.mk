# HAND-OFF VIEWS
# Timing models are written from the functional SDC without its driving cells, which would
# count into every arc of the model.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP), .gds .lef .v _pins.csv _scan_chains.txt) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
    $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/func_100.sdc $(HANDOFF_DIR)/shift.sdc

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
# Each mode's SDC is replayed on the routed block with both corners' parasitics, and written
# with the mean clock arrival of every clock resolved to a register clock pin. The functional
# SDC is written once for each speed grade, with the grade's period.
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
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
# The parasitics are extracted from the routed DEF as sign-off extracts them (flow/handoff_spef.tcl).
# One corner a session: with both loaded, a model takes the slow corner's clock-to-output.
$(HANDOFF_DIR)/$(TOP)_%.spef: $(FLOW_DIR)/8_eco.def flow/handoff_spef.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* FLOW_DIR=$(FLOW_DIR) TECH_DIR=$(TECH_DIR) \
	    $(OPENROAD) -no_init -exit flow/handoff_spef.tcl > $(HANDOFF_DIR)/$*_spef.log 2>&1 \
	    || $(call flow_log,$(HANDOFF_DIR)/$*_spef.log)
	grep -h 'FLOW-INFO' $(HANDOFF_DIR)/$*_spef.log

$(HANDOFF_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/8_eco.odb $(HANDOFF_DIR)/model.sdc $(HANDOFF_DIR)/$(TOP)_%.spef flow/handoff.tcl $(FLOW_COMMON)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=model HANDOFF_CORNER=$* HANDOFF_MODEL_SDC=$(HANDOFF_DIR)/model.sdc THREADS=$(THREADS) \
	    $(FLOW_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/$*_model.log 2>&1 || $(call flow_log,$(HANDOFF_DIR)/$*_model.log)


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
HANDOFF_MODEL_TOLERANCE_PCT := 5
HANDOFF_MODEL_TOLERANCE_NS := 0.05
HANDOFF_LIBERTY_slow = $(CELL_LIB_SLOW) $(MEMORY_LIBS_SLOW)
HANDOFF_LIBERTY_fast = $(CELL_LIB_FAST) $(MEMORY_LIBS_FAST)
handoff_corner_name = $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(CELL_LIB_$(if $(filter slow,$1),SLOW,FAST))))
HANDOFF_STA = timeout $(HANDOFF_CHECK_TIMEOUT) $(STA) -no_splash -no_init -threads 1 -exit
HANDOFF_LAYOUT_TIMER = timeout $(HANDOFF_CHECK_TIMEOUT) $(PLACE_ROUTE) -threads 1 -exit

# $(call handoff_result,LOG,TAG): the check's own lines, and a pass only on its PASS line.
handoff_result = grep -h '^$2' $1 || tail -20 $1; grep -q '^$2 PASS' $1

define handoff_sdc_check
$(HANDOFF_CHECK_DIR)/sdc_$1_$2.pass: $(HANDOFF_DIR)/$1.sdc $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_$2.spef \
        $(HANDOFF_REPORT_$1) scripts/check_handoff_sdc.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	CHECK_MODE=$(HANDOFF_MODE_$1) CHECK_CORNER=$(call handoff_corner_name,$2) CHECK_SDC=$(HANDOFF_DIR)/$1.sdc \
	    CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)_$2.spef CHECK_TOP=$(TOP) \
	    CHECK_LIBERTY="$(HANDOFF_LIBERTY_$2)" CHECK_REPORT=$(HANDOFF_REPORT_$1) \
	    CHECK_LAYOUT=$(HANDOFF_SIGNOFF_LAYOUT) CHECK_TOLERANCE_PCT=$(HANDOFF_SDC_TOLERANCE_PCT) \
	    $(HANDOFF_STA) scripts/check_handoff_sdc.tcl > $(HANDOFF_CHECK_DIR)/sdc_$1_$2.log 2>&1 || true
	$(call handoff_result,$(HANDOFF_CHECK_DIR)/sdc_$1_$2.log,HANDOFF-SDC)
	touch $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_check,$(mode),$(corner)))))

# The routed netlist is timed first, and writes the figures and the wrapper that the model's
# session reads. It is timed by the layout tool that writes the models, because that tool times
# the inputs of a gate that carry one signal as switching together and the open timer does not.
# The early delays then differ, and hold at two APB address inputs read 85 ps apart.
$(HANDOFF_CHECK_DIR)/model_%.pass: $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/model.sdc $(HANDOFF_DIR)/$(TOP).v \
        $(HANDOFF_DIR)/$(TOP)_%.spef scripts/check_handoff_models.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	CHECK_VIEW=netlist CHECK_CORNER=$* CHECK_TOP=$(TOP) CHECK_SDC=$(HANDOFF_DIR)/model.sdc CHECK_DIR=$(HANDOFF_CHECK_DIR) \
	    CHECK_LIBERTY="$(HANDOFF_LIBERTY_$*)" CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef \
	    $(HANDOFF_LAYOUT_TIMER) scripts/check_handoff_models.tcl > $(HANDOFF_CHECK_DIR)/model_$*_netlist.log 2>&1 || true
	$(call handoff_result,$(HANDOFF_CHECK_DIR)/model_$*_netlist.log,HANDOFF-MODEL)
	CHECK_VIEW=model CHECK_CORNER=$* CHECK_TOP=$(TOP) CHECK_SDC=$(HANDOFF_DIR)/model.sdc CHECK_DIR=$(HANDOFF_CHECK_DIR) \
	    CHECK_LIBERTY=$< CHECK_TOLERANCE_PCT=$(HANDOFF_MODEL_TOLERANCE_PCT) CHECK_TOLERANCE_NS=$(HANDOFF_MODEL_TOLERANCE_NS) \
	    $(HANDOFF_STA) scripts/check_handoff_models.tcl > $(HANDOFF_CHECK_DIR)/model_$*.log 2>&1 || true
	$(call handoff_result,$(HANDOFF_CHECK_DIR)/model_$*.log,HANDOFF-MODEL)
	touch $@

.PHONY: check-handoff-sdc check-handoff-models check-handoff
check-handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/sdc_$(mode)_$(corner).pass))
check-handoff-models: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/model_$(corner).pass)
check-handoff: check-handoff-sdc check-handoff-models
