FLOW_DIR := build/flow
FLOW_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_SDC := constraints/func.sdc
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(FLOW_SDC) $(TECH_DIR)/tech.tcl
FLOW_TOOL = $(PLACE_ROUTE) $$($(PLACE_ROUTE) -version 2>&1 | head -1)
FLOW_RUN = FLOW_DIR=$(FLOW_DIR) TECH_DIR=$(TECH_DIR) NETLIST=$(FLOW_NETLIST) SDC=$(FLOW_SDC) $(PLACE_ROUTE) -exit

# CI stops after global placement, so the early sign-off and the equivalence check read that stop.
FLOW_PLACED_DEF := $(FLOW_DIR)/4_gpl.def
EQUIV_NETLIST := $(FLOW_DIR)/4_gpl.v

# $(call flow_log,LOG): the stage's own failure lines, else the end of its log.
flow_log = { grep -h 'FLOW-FAIL\|FLOW-UNMATCHED\|ERROR' $1 || tail -30 $1; exit 1; }

# FLOORPLAN
$(FLOW_DIR)/1_floorplan.sha256: $(FLOW_NETLIST) $(TECH_DIR)/tech.tcl FORCE
	$(call stamp,$@,flow/1_floorplan.tcl flow/pins.tcl $(FLOW_COMMON) $(FLOW_NETLIST),$(FLOW_TOOL))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sha256
	$(FLOW_RUN) flow/1_floorplan.tcl > $(FLOW_DIR)/1_floorplan.log 2>&1 || $(call flow_log,$(FLOW_DIR)/1_floorplan.log)

# POWER GRID
$(FLOW_DIR)/2_grid.sha256: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call stamp,$@,flow/2_grid.tcl $(FLOW_COMMON) $<,$(FLOW_TOOL))

$(FLOW_DIR)/2_grid.odb: $(FLOW_DIR)/2_grid.sha256
	$(FLOW_RUN) flow/2_grid.tcl > $(FLOW_DIR)/2_grid.log 2>&1 || $(call flow_log,$(FLOW_DIR)/2_grid.log)

# SCAN
$(FLOW_DIR)/3_scan.sha256: $(FLOW_DIR)/2_grid.odb FORCE
	$(call stamp,$@,flow/3_scan.tcl $(FLOW_COMMON) $<,$(FLOW_TOOL))

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/3_scan.sha256
	$(FLOW_RUN) flow/3_scan.tcl > $(FLOW_DIR)/3_scan.log 2>&1 || $(call flow_log,$(FLOW_DIR)/3_scan.log)

# PLACEMENT
$(FLOW_DIR)/4_place.sha256: $(FLOW_DIR)/3_scan.odb FORCE
	$(call stamp,$@,flow/4_place.tcl flow/density.tcl $(FLOW_COMMON) $<,$(FLOW_TOOL))

$(FLOW_DIR)/4_place.odb $(FLOW_DIR)/4_place.def $(FLOW_DIR)/4_place.v &: $(FLOW_DIR)/4_place.sha256
	$(FLOW_RUN) flow/4_place.tcl > $(FLOW_DIR)/4_place.log 2>&1 || $(call flow_log,$(FLOW_DIR)/4_place.log)
	grep -h 'FLOW-DENSITY\|^wns\|^tns' $(FLOW_DIR)/4_place.log

# The CI stop: the same stage, ended after global placement.
$(FLOW_DIR)/4_gpl.sha256: $(FLOW_DIR)/3_scan.odb FORCE
	$(call stamp,$@,flow/4_place.tcl flow/density.tcl $(FLOW_COMMON) $<,$(FLOW_TOOL) stop after gpl)

$(FLOW_DIR)/4_gpl.odb $(FLOW_DIR)/4_gpl.def $(FLOW_DIR)/4_gpl.v &: $(FLOW_DIR)/4_gpl.sha256
	STOP_AFTER=gpl $(FLOW_RUN) flow/4_place.tcl > $(FLOW_DIR)/4_gpl.log 2>&1 || $(call flow_log,$(FLOW_DIR)/4_gpl.log)
	grep -h 'FLOW-DENSITY\|^wns\|^tns' $(FLOW_DIR)/4_gpl.log

# FLOORPLAN CHECK
CHECK_FLOORPLAN_INPUT ?= $(FLOW_DIR)/4_gpl.odb

$(FLOW_DIR)/check_floorplan.sha256: $(CHECK_FLOORPLAN_INPUT) FORCE
	$(call stamp,$@,scripts/check_floorplan.tcl flow/density.tcl $(FLOW_COMMON) $<,$(FLOW_TOOL))

$(FLOW_DIR)/check_floorplan.pass: $(FLOW_DIR)/check_floorplan.sha256
	CHECK_INPUT=$(CHECK_FLOORPLAN_INPUT) $(FLOW_RUN) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	    && status=0 || status=$$?; grep -h '^CHECK' $(FLOW_DIR)/check_floorplan.log || tail -20 $(FLOW_DIR)/check_floorplan.log; \
	    exit $$status
	touch $@

# PICTURE
$(FLOW_DIR)/4_place.png: $(FLOW_DIR)/4_place.def flow/picture.tcl
	FLOW_DIR=$(FLOW_DIR) TECH_DIR=$(TECH_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

.PHONY: floorplan grid scan place gpl check-floorplan picture ci-flow
floorplan: $(FLOW_DIR)/1_floorplan.odb
grid: $(FLOW_DIR)/2_grid.odb
scan: $(FLOW_DIR)/3_scan.odb
place: $(FLOW_DIR)/4_place.odb
gpl: $(FLOW_DIR)/4_gpl.odb
check-floorplan: $(FLOW_DIR)/check_floorplan.pass
picture: $(FLOW_DIR)/4_place.png
ci-flow: gpl check-floorplan
