include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

TOP := dulcimer_imm
TCLSH ?= tclsh
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# The RTL is the file list of design.json, in its order, so that synthesis, the equivalence
# reference and sign-off read the same sources.
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif

# CLOCK PERIODS
# The SDCs read their periods from these variables, which the sign-off configurations set per
# mode: clk at 12.5 ns for the 80 MHz grade and 10.0 ns for the 100 MHz grade, scan shift at
# 50 ns in both. The one layout is synthesized and closed at the faster grade's period.
CLK_PERIOD := 10.0
SHIFT_PERIOD := 50.0
export CLK_PERIOD SHIFT_PERIOD

TECH_DIR := build/tech
SYNTH_DIR := build/synth
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_CONFIG_100 := signoff/$(TOP)_100.toml

# CONTENT STAMPS
# $(call stamp,FILE,INPUTS,WORDS) rewrites FILE only when the content of the inputs or the words
# differ from what it holds, so a stage that depends on it reruns on content and not on dates.
define stamp
	@mkdir -p $(dir $1)
	@{ echo "$3"; sha256sum $2; } > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv -f $1.new $1; echo "inputs changed: $1"; fi
endef

.PHONY: FORCE
FORCE:

# TECHNOLOGY SET-UP
KIT_VIEWS = $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/*.lef) \
            $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/*.lib) \
            $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__, \
                tt_025C_1v80.lib ss_100C_1v60.lib ss_n40C_1v60.lib ff_n40C_1v95.lib ff_100C_1v95.lib)

$(TECH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,flow/tech_setup.tcl $(KIT_VIEWS),$(PDK_ROOT))

$(TECH_DIR)/tech.tcl $(TECH_DIR)/tech.mk &: $(TECH_DIR)/inputs.sha256
	$(TCLSH) flow/tech_setup.tcl $(TECH_DIR) | tee $(TECH_DIR)/tech_setup.log

.PHONY: tech
tech: $(TECH_DIR)/tech.tcl

# SYNTHESIS
SYNTH_INPUTS = tools/synth.tcl constraints/func.sdc $(RTL_FILES) $(TECH_DIR)/tech.tcl \
               $(wildcard $(TECH_DIR)/lib/*.lib $(TECH_DIR)/lef/*.lef)

$(SYNTH_DIR)/inputs.sha256: $(TECH_DIR)/tech.tcl FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTHESIZE) $$($(SYNTHESIZE) --version 2>&1 | head -1) CLK_PERIOD=$(CLK_PERIOD))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIZE) tools/synth.tcl $(TECH_DIR)/tech.tcl constraints/func.sdc $(SYNTH_DIR) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '$(SYNTH_LOG_NOTES)' $(SYNTH_DIR)/synth.log || true
	cp constraints/func.sdc $(SYNTH_DIR)/$(TOP).sdc
	$(TCLSH) flow/count_cells.tcl $(TECH_DIR)/tech.tcl $@ > $(SYNTH_DIR)/cells_by_unit.rpt
	cat $(SYNTH_DIR)/cells_by_unit.rpt

.PHONY: synth
synth: $(SYNTH_DIR)/$(TOP).v

# MEMORY LIST CHECK
$(SYNTH_DIR)/check_memories.pass: $(SYNTH_DIR)/$(TOP).v $(TECH_DIR)/tech.tcl flow/check_memories.tcl
	$(TCLSH) flow/check_memories.tcl $(TECH_DIR)/tech.tcl $<
	touch $@

.PHONY: check-memories
check-memories: $(SYNTH_DIR)/check_memories.pass

# FRAGMENTS
# Each area keeps its own targets in mk/; the equivalence job lives with the tools.
-include mk/*.mk
include tools/equiv.mk

# The placed layout that CI stops at, and the layout's hand-off views, as mk/flow.mk names them.
FLOW_PLACED_DEF ?= build/flow/4_place.def
FLOW_RESULTS ?=

# VERIFICATION
.PHONY: bench units model-test
bench: | mk/bench.mk
units: | mk/units.mk
model-test: | mk/model.mk

# LAYOUT
.PHONY: ci-flow placed
ci-flow: | mk/flow.mk
placed: $(FLOW_PLACED_DEF)

# SIGN-OFF
.PHONY: early signoff
early: $(FLOW_PLACED_DEF)
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_DEF)

# The project's own checks come first. The four-state reset check, the scan flush and the
# equivalence check read the routed netlist, and the floorplan check reads the routed database.
# The clock gating check and its held-open run simulate the RTL. The one layout is then signed
# off at both speed grades, one run after the other. The hand-off checks compare with those
# runs, so they come last.
signoff: all
	$(MAKE) reset-x-routed RESET_X_NETLIST=$(FLOW_DIR)/8_eco.v
	$(MAKE) check-routed gating-check gating-check-held-open
	$(MAKE) scan-flush SCAN_NETLIST=$(FLOW_DIR)/8_eco.v SCAN_CHAIN_LIST=$(FLOW_DIR)/3_scan_chains.txt
	$(MAKE) EQUIV_DIR=build/equiv_routed EQUIV_NETLIST=$(FLOW_DIR)/8_eco.v build/equiv_routed/placed/pass
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_CONFIG)
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_CONFIG_100)
	$(MAKE) check-handoff check-abstract
	$(MAKE) register-paths
	$(MAKE) clock-report || echo "make signoff: the clock report fails (README, Open items)"

.PHONY: all
all: tech synth check-memories units model-test bench ci-flow equiv early $(FLOW_RESULTS)
