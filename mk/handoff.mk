# HAND-OFF VIEWS
# Timing models are written one corner a session, from the functional SDC without its driving
# cells, which would count into every arc of the model.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP), .gds .lef .v _pins.csv _scan_chains.txt) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
    $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc

$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/8_eco.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(FLOW_DIR)/8_eco.v
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_scan_chains.txt: $(FLOW_DIR)/3_scan_chains.txt
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/model.sdc: $(FLOW_SDC)
	@mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_pins.csv &: $(FLOW_DIR)/8_eco.odb flow/handoff.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=lef $(FLOW_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/lef.log 2>&1 \
	    || $(call flow_log,$(HANDOFF_DIR)/lef.log)

$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: $(FLOW_DIR)/8_eco.odb $(HANDOFF_DIR)/model.sdc flow/handoff.tcl $(FLOW_COMMON)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=$* SDC=$(HANDOFF_DIR)/model.sdc $(FLOW_RUN) flow/handoff.tcl \
	    > $(HANDOFF_DIR)/$*.log 2>&1 || $(call flow_log,$(HANDOFF_DIR)/$*.log)


.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
