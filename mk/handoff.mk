# HAND-OFF VIEWS
# Timing models are written from the functional SDC without its driving cells, which would
# count into every arc of the model.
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

# PLAIN SDC
# Each mode's SDC is replayed on the routed block with both corners' parasitics, and written
# with the mean clock arrival of every clock resolved to a register clock pin.
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc $(FLOW_DIR)/8_eco.odb $(HANDOFF_SPEFS) flow/handoff_sdc.tcl $(FLOW_COMMON) $(FLOW_SHIFT_SDC)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$* HANDOFF_SDC=$@ THREADS=$(THREADS) $(FLOW_RUN) flow/handoff_sdc.tcl \
	    > $(HANDOFF_DIR)/$*_sdc.log 2>&1 || $(call flow_log,$(HANDOFF_DIR)/$*_sdc.log)
	grep -h 'FLOW-INFO' $(HANDOFF_DIR)/$*_sdc.log

$(HANDOFF_DIR)/model.sdc: $(HANDOFF_DIR)/func.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_pins.csv &: $(FLOW_DIR)/8_eco.odb flow/handoff.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=lef $(FLOW_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/lef.log 2>&1 \
	    || $(call flow_log,$(HANDOFF_DIR)/lef.log)

# PARASITICS AND TIMING MODELS
# One corner a session: with both loaded, a model takes the slow corner's clock-to-output.
$(HANDOFF_DIR)/$(TOP)_%.spef: $(FLOW_DIR)/8_eco.odb flow/handoff.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=spef HANDOFF_CORNER=$* THREADS=$(THREADS) $(FLOW_RUN) flow/handoff.tcl \
	    > $(HANDOFF_DIR)/$*_spef.log 2>&1 || $(call flow_log,$(HANDOFF_DIR)/$*_spef.log)

$(HANDOFF_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/8_eco.odb $(HANDOFF_DIR)/model.sdc $(HANDOFF_DIR)/$(TOP)_%.spef flow/handoff.tcl $(FLOW_COMMON)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=model HANDOFF_CORNER=$* HANDOFF_MODEL_SDC=$(HANDOFF_DIR)/model.sdc THREADS=$(THREADS) \
	    $(FLOW_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/$*_model.log 2>&1 || $(call flow_log,$(HANDOFF_DIR)/$*_model.log)


.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
