FLOW_DIR := build/flow
FLOW_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_SDC := constraints/func.sdc
FLOW_SHIFT_SDC := constraints/shift.sdc
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/wire_rc.tcl flow/wire_rc_corners.tcl $(FLOW_WIRE_HOOK) $(FLOW_SDC) $(TECH_DIR)/tech.tcl
FLOW_TOOL = $(PLACE_ROUTE) $$($(PLACE_ROUTE) -version 2>&1 | head -1) CLK_PERIOD=$(CLK_PERIOD) SHIFT_PERIOD=$(SHIFT_PERIOD)
FLOW_RUN = FLOW_DIR=$(FLOW_DIR) TECH_DIR=$(TECH_DIR) NETLIST=$(FLOW_NETLIST) SDC=$(FLOW_SDC) SHIFT_SDC=$(FLOW_SHIFT_SDC) \
    CTS_HOOK=$(FLOW_CTS_HOOK) ECO_HOOK=$(FLOW_ECO_HOOK) WIRE_HOOK=$(FLOW_WIRE_HOOK) $(PLACE_ROUTE) -exit

# CI stops after global placement, so the early sign-off and the equivalence check read that stop.
FLOW_PLACED_DEF := $(FLOW_DIR)/4_gpl.def
EQUIV_NETLIST := $(FLOW_DIR)/4_gpl.v

# $(call flow_log,LOG): the stage's own failure lines, else the end of its log.
flow_log = { grep -h 'FLOW-FAIL\|FLOW-UNMATCHED\|ERROR' $1 || tail -30 $1; exit 1; }

# FLOORPLAN
$(FLOW_DIR)/1_floorplan.sha256: $(FLOW_NETLIST) $(TECH_DIR)/tech.tcl FORCE
	$(call stamp,$@,flow/1_floorplan.tcl flow/pins.tcl $(FLOW_COMMON) $(FLOW_NETLIST),$(FLOW_TOOL))

# The netlist that the layout is built from is kept beside it, for sign-off to read with it.
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sha256
	$(FLOW_RUN) flow/1_floorplan.tcl > $(FLOW_DIR)/1_floorplan.log 2>&1 || $(call flow_log,$(FLOW_DIR)/1_floorplan.log)
	cp $(FLOW_NETLIST) $(FLOW_DIR)/1_synth.v

# POWER GRID
$(FLOW_DIR)/2_grid.sha256: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call stamp,$@,flow/2_grid.tcl $(FLOW_COMMON) $<,$(FLOW_TOOL))

$(FLOW_DIR)/2_grid.odb: $(FLOW_DIR)/2_grid.sha256
	$(FLOW_RUN) flow/2_grid.tcl > $(FLOW_DIR)/2_grid.log 2>&1 || $(call flow_log,$(FLOW_DIR)/2_grid.log)

# SCAN
$(FLOW_DIR)/3_scan.sha256: $(FLOW_DIR)/2_grid.odb FORCE
	$(call stamp,$@,flow/3_scan.tcl flow/spares.tcl $(FLOW_COMMON) $<,$(FLOW_TOOL))

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/3_scan.sha256
	$(FLOW_RUN) flow/3_scan.tcl > $(FLOW_DIR)/3_scan.log 2>&1 || $(call flow_log,$(FLOW_DIR)/3_scan.log)

# PLACEMENT
$(FLOW_DIR)/4_place.sha256: $(FLOW_DIR)/3_scan.odb FORCE
	$(call stamp,$@,flow/4_place.tcl flow/density.tcl flow/reset_tree.tcl $(FLOW_COMMON) $<,$(FLOW_TOOL))

$(FLOW_DIR)/4_place.odb $(FLOW_DIR)/4_place.def $(FLOW_DIR)/4_place.v &: $(FLOW_DIR)/4_place.sha256
	$(FLOW_RUN) flow/4_place.tcl > $(FLOW_DIR)/4_place.log 2>&1 || $(call flow_log,$(FLOW_DIR)/4_place.log)
	grep -h 'FLOW-DENSITY\|FLOW-RESET\|^wns\|^tns' $(FLOW_DIR)/4_place.log

# The CI stop: the same stage, ended after global placement.
$(FLOW_DIR)/4_gpl.sha256: $(FLOW_DIR)/3_scan.odb FORCE
	$(call stamp,$@,flow/4_place.tcl flow/density.tcl flow/reset_tree.tcl $(FLOW_COMMON) $<,$(FLOW_TOOL) stop after gpl)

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

# ROUTED CHECK
# The floorplan check on the ECO stage's database: pins, macros, channels, wires and chains as
# routed. Density is judged before the clock tree only.
$(FLOW_DIR)/check_routed.pass: $(FLOW_DIR)/8_eco.odb scripts/check_floorplan.tcl flow/density.tcl $(FLOW_COMMON)
	CHECK_INPUT=$< $(FLOW_RUN) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_routed.log 2>&1 \
	    && status=0 || status=$$?; grep -h '^CHECK' $(FLOW_DIR)/check_routed.log || tail -20 $(FLOW_DIR)/check_routed.log; \
	    exit $$status
	touch $@

.PHONY: check-routed
check-routed: $(FLOW_DIR)/check_routed.pass

# PICTURE
$(FLOW_DIR)/4_place.png: $(FLOW_DIR)/4_place.def flow/picture.tcl
	FLOW_DIR=$(FLOW_DIR) TECH_DIR=$(TECH_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# CLOCK TREE
$(FLOW_DIR)/5_cts.sha256: $(FLOW_DIR)/4_place.odb FORCE
	$(call stamp,$@,flow/5_cts.tcl flow/clock_balance.tcl flow/density.tcl flow/reset_tree.tcl $(FLOW_COMMON) $(FLOW_SHIFT_SDC) $(FLOW_CTS_HOOK) $<,$(FLOW_TOOL))

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.sha256
	$(FLOW_RUN) flow/5_cts.tcl > $(FLOW_DIR)/5_cts.log 2>&1 || $(call flow_log,$(FLOW_DIR)/5_cts.log)
	grep -h 'FLOW-SLACK 5_cts\|FLOW-DENSITY\|FLOW-RESET' $(FLOW_DIR)/5_cts.log

# CLOCK REPORT
# Skew and insertion delay of each clock at every corner, macros included, of any database. The
# report's log is a result of the build, and its pass file is made only when every check passes.
# Release 1.5 misses the register spread at three corners, so the build keeps the log and the
# sign-off target shows the failure (README, Open items).
$(FLOW_DIR)/%_clock_report.log: $(FLOW_DIR)/%.odb scripts/clock_report.tcl $(FLOW_COMMON) $(FLOW_SHIFT_SDC)
	CHECK_INPUT=$< $(FLOW_RUN) scripts/clock_report.tcl > $@.new 2>&1 && status=0 || status=$$?; \
	    echo "CLOCK exit $$status" >> $@.new; mv $@.new $@
	grep -h '^CLOCK .*\(PASS\|FAIL\|MET\|MISSED\)\|^CLOCK report\|^CLOCK exit' $@ || tail -20 $@

.PRECIOUS: $(FLOW_DIR)/%_clock_report.log
$(FLOW_DIR)/%_clocks.pass: $(FLOW_DIR)/%_clock_report.log
	grep -q '^CLOCK report: all checks passed' $< && grep -q '^CLOCK exit 0' $< \
	    || { grep -h '^CLOCK .*FAIL\|^CLOCK report\|^CLOCK exit' $< || tail -20 $<; exit 1; }
	touch $@

# ROUTING
$(FLOW_DIR)/6_route.sha256: $(FLOW_DIR)/5_cts.odb FORCE
	$(call stamp,$@,flow/6_route.tcl $(FLOW_COMMON) $(FLOW_SHIFT_SDC) $<,$(FLOW_TOOL))

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/6_route.sha256
	$(FLOW_RUN) flow/6_route.tcl > $(FLOW_DIR)/6_route.log 2>&1 || $(call flow_log,$(FLOW_DIR)/6_route.log)
	grep -h 'FLOW-ROUTE\|FLOW-SLACK 6_route' $(FLOW_DIR)/6_route.log

# FINISH
$(FLOW_DIR)/7_finish.sha256: $(FLOW_DIR)/6_route.odb FORCE
	$(call stamp,$@,flow/7_finish.tcl $(FLOW_COMMON) $(FLOW_SHIFT_SDC) $<,$(FLOW_TOOL))

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v &: $(FLOW_DIR)/7_finish.sha256
	$(FLOW_RUN) flow/7_finish.tcl > $(FLOW_DIR)/7_finish.log 2>&1 || $(call flow_log,$(FLOW_DIR)/7_finish.log)
	grep -h 'FLOW-SLACK 6_final' $(FLOW_DIR)/7_finish.log

# ECO
$(FLOW_DIR)/8_eco.sha256: $(FLOW_DIR)/6_final.odb FORCE
	$(call stamp,$@,flow/8_eco.tcl flow/clock_balance.tcl flow/clock_corners.tcl $(FLOW_COMMON) $(FLOW_SHIFT_SDC) $(FLOW_ECO_HOOK) $<,$(FLOW_TOOL))

$(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/8_eco.def $(FLOW_DIR)/8_eco.v &: $(FLOW_DIR)/8_eco.sha256
	$(FLOW_RUN) flow/8_eco.tcl > $(FLOW_DIR)/8_eco.log 2>&1 || $(call flow_log,$(FLOW_DIR)/8_eco.log)
	grep -h 'FLOW-ECO\|FLOW-SLACK 8_eco' $(FLOW_DIR)/8_eco.log

# GDS
# The DEF with the kit's cell and SRAM layouts merged in by KLayout.
-include $(TECH_DIR)/tech.mk
FLOW_GDS_INPUTS = --map $(KIT_ROOT)/libs.tech/klayout/tech/sky130A.map \
    $(addprefix --lef ,$(CELL_TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)) $(addprefix --gds ,$(CELL_GDS) $(MEMORY_GDS))

$(FLOW_DIR)/%.gds: $(FLOW_DIR)/%.def flow/stream_gds.py $(TECH_DIR)/tech.mk
	$(PYTHON) flow/stream_gds.py --def $< --top $(TOP) $(FLOW_GDS_INPUTS) $@ > $(FLOW_DIR)/$*_gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/$*_gds.log; exit 1; }
	cat $(FLOW_DIR)/$*_gds.log

# AREA BY KIND
# Cell area of the routed block by the step that added it.
$(FLOW_DIR)/8_eco_area.rpt: $(FLOW_DIR)/8_eco.odb flow/area_report.tcl $(FLOW_COMMON)
	AREA_INPUT=$< $(FLOW_RUN) flow/area_report.tcl > $(FLOW_DIR)/area_report.log 2>&1 || $(call flow_log,$(FLOW_DIR)/area_report.log)
	cat $@

# ROUTED PICTURE
$(FLOW_DIR)/8_eco.png: $(FLOW_DIR)/8_eco.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ FLOW_DIR=$(FLOW_DIR) TECH_DIR=$(TECH_DIR) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture_routed.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/picture_routed.log; exit 1; }

# README PICTURE
# A small copy of the routed picture for the README, reduced to 64 colours.
.PHONY: readme-picture
readme-picture: $(FLOW_DIR)/8_eco.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$(FLOW_DIR)/8_eco_small.png PICTURE_WIDTH=800 FLOW_DIR=$(FLOW_DIR) TECH_DIR=$(TECH_DIR) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture_small.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/picture_small.log; exit 1; }
	convert $(FLOW_DIR)/8_eco_small.png -colors 64 PNG8:runs/layout.png

FLOW_RESULTS = $(HANDOFF_VIEWS) $(FLOW_DIR)/5_cts_clock_report.log $(FLOW_DIR)/8_eco_clock_report.log $(FLOW_DIR)/8_eco_area.rpt

.PHONY: cts route finish eco gds routed-picture clock-report
cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/6_route.odb
finish: $(FLOW_DIR)/6_final.odb
eco: $(FLOW_DIR)/8_eco.odb
gds: $(FLOW_DIR)/8_eco.gds
routed-picture: $(FLOW_DIR)/8_eco.png
clock-report: $(FLOW_DIR)/5_cts_clocks.pass $(FLOW_DIR)/8_eco_clocks.pass

.PHONY: floorplan grid scan place gpl check-floorplan picture ci-flow
floorplan: $(FLOW_DIR)/1_floorplan.odb
grid: $(FLOW_DIR)/2_grid.odb
scan: $(FLOW_DIR)/3_scan.odb
place: $(FLOW_DIR)/4_place.odb
gpl: $(FLOW_DIR)/4_gpl.odb
check-floorplan: $(FLOW_DIR)/check_floorplan.pass
picture: $(FLOW_DIR)/4_place.png
ci-flow: gpl check-floorplan
