# RELEASE 1.2.1
# The metal-only change on release 1.2's routed database. rtl/, tb/ and the flow stay as
# released; the patches in eco/ are applied to a copy, and the change is laid onto the
# spare cells of build/flow/8_eco.def.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_START := $(FLOW_DIR)/8_eco.def
ECO_LAYOUT := $(ECO_DIR)/flow

# PATCHED COPY
# The design file of the copy names the patched sources; test data stays where it is.
$(ECO_DIR)/src.sha256: FORCE
	$(call stamp,$@,$(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.py tb/models/*.sv),)

$(ECO_DIR)/design.json: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do if [ -s $$patch ]; then patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; fi; done
	$(PYTHON) -c 'import json, sys; \
	    design = json.load(open("design.json")); \
	    moved = lambda name: "$(ECO_SRC)/" + name if name.startswith(("rtl/", "tb/")) else name; \
	    design["files"] = [moved(name) for name in design["files"]]; \
	    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]; \
	    json.dump(design, open("$@", "w"), indent=2)'

.PHONY: eco-source
eco-source: $(ECO_DIR)/design.json

ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))' 2>/dev/null)

# PATCHED SYNTHESIS
# The reference netlist of the change: the patched RTL through the release's synthesis script.
$(ECO_DIR)/synth.sha256: $(ECO_DIR)/design.json $(TECH_DIR)/tech.tcl FORCE
	$(call stamp,$@,tools/synth.tcl constraints/func.sdc $(ECO_DIR)/design.json $(ECO_PATCHES) $(TECH_DIR)/tech.tcl,$(SYNTHESIZE))

$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth.sha256
	rm -rf $(ECO_DIR)/synth && mkdir -p $(ECO_DIR)/synth
	$(SYNTHESIZE) tools/synth.tcl $(TECH_DIR)/tech.tcl constraints/func.sdc $(ECO_DIR)/synth $(ECO_RTL_FILES) \
	    > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -30 $(ECO_DIR)/synth/synth.log; exit 1; }
	$(TCLSH) flow/count_cells.tcl $(TECH_DIR)/tech.tcl $@ > $(ECO_DIR)/synth/cells_by_unit.rpt

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth/$(TOP).v

# SPARE MAPPING AND METAL ROUTE
# The edit list maps the patched logic onto spares of the start database; the router then
# takes only the changed nets, with every other net held, and their new wiring is spliced into
# the start DEF. Each step stops on its own failure lines (ECO-FAIL).
ECO_THREADS ?= 8
# Markers that the route cannot clear stand at a cluster whose pins it cannot reach; its
# buffers are then left out of the repeater chains and the mapping is done again.
ECO_ATTEMPTS := 1 2 3 4
ECO_RUN = ECO_WORK=$(ECO_LAYOUT) ECO_START_DEF=$(ECO_START) ECO_THREADS=$(ECO_THREADS) \
    FLOW_DIR=$(FLOW_DIR) TECH_DIR=$(TECH_DIR) $(PLACE_ROUTE) -exit
eco_log = { grep -h 'ECO-FAIL\|ERROR' $1 || tail -30 $1; exit 1; }

$(ECO_LAYOUT)/inputs.sha256: $(ECO_START) FORCE
	$(call stamp,$@,$(ECO_START) $(FLOW_DIR)/8_eco.odb eco/map_spares.py eco/metal_edit.py eco/route.tcl eco/check.tcl eco/start_record.tcl flow/settings.tcl flow/load.tcl,$(FLOW_TOOL))

$(ECO_LAYOUT)/9_eco.def: $(ECO_LAYOUT)/inputs.sha256 $(TECH_DIR)/tech.mk
	rm -f $(ECO_LAYOUT)/*.def $(ECO_LAYOUT)/*.json $(ECO_LAYOUT)/*.lef $(ECO_LAYOUT)/scratch_drc.rpt
	: > $(ECO_LAYOUT)/avoid.txt
	for attempt in $(ECO_ATTEMPTS); do \
	    ( cd eco && $(PYTHON) map_spares.py ../$(ECO_START) --edits ../$(ECO_LAYOUT)/edits.txt \
	        --table ../$(ECO_LAYOUT)/spares_used.txt --avoid ../$(ECO_LAYOUT)/avoid.txt ) \
	        > $(ECO_LAYOUT)/map.log 2>&1 || $(call eco_log,$(ECO_LAYOUT)/map.log); \
	    $(PYTHON) eco/metal_edit.py prepare $(ECO_START) $(ECO_LAYOUT)/edits.txt --tech-lef $(CELL_TECH_LEF) \
	        $(addprefix --cell-lef ,$(CELL_LEFS)) --out $(ECO_LAYOUT) > $(ECO_LAYOUT)/prepare.log 2>&1 \
	        || $(call eco_log,$(ECO_LAYOUT)/prepare.log); \
	    if $(ECO_RUN) eco/route.tcl > $(ECO_LAYOUT)/route.log 2>&1; then break; fi; \
	    grep -h 'ECO-FAIL' $(ECO_LAYOUT)/route.log; \
	    grep -q 'ECO-FAIL the route leaves' $(ECO_LAYOUT)/route.log && [ $$attempt != $(lastword $(ECO_ATTEMPTS)) ] \
	        || $(call eco_log,$(ECO_LAYOUT)/route.log); \
	    grep -o 'net:spare_[A-Za-z0-9_]*' $(ECO_LAYOUT)/scratch_drc.rpt \
	        | sed -E 's/^net://; s/_(low|high|flop_[0-9]_scan_q|[a-z0-9]+_[0-9]+_[A-Z0-9]+)$$//' \
	        | sort -u | tee -a $(ECO_LAYOUT)/avoid.txt | sed 's/^/ECO-INFO route markers at /'; \
	done
	$(PYTHON) eco/metal_edit.py splice $(ECO_START) $(ECO_LAYOUT)/scratch_routed.def $(ECO_LAYOUT)/plan.json \
	    --tech-lef $(CELL_TECH_LEF) --out $(ECO_LAYOUT)/patched.def > $(ECO_LAYOUT)/splice.log 2>&1 \
	    || $(call eco_log,$(ECO_LAYOUT)/splice.log)
	$(PYTHON) eco/metal_edit.py compare $(ECO_START) $(ECO_LAYOUT)/patched.def > $(ECO_LAYOUT)/compare.txt 2>&1 \
	    || $(call eco_log,$(ECO_LAYOUT)/compare.txt)
	ECO_START_ODB=$(FLOW_DIR)/8_eco.odb $(ECO_RUN) eco/start_record.tcl > $(ECO_LAYOUT)/start_record.log 2>&1 \
	    || $(call eco_log,$(ECO_LAYOUT)/start_record.log)
	ECO_DEF=$(ECO_LAYOUT)/patched.def $(ECO_RUN) eco/check.tcl > $(ECO_LAYOUT)/check.log 2>&1 \
	    || $(call eco_log,$(ECO_LAYOUT)/check.log)
	! grep -E '^[A-Z][A-Za-z]+ [^ ]+ (li1|met[1-5]) \(' $(ECO_LAYOUT)/check.log | grep -v '^DeadEnd \|^Overlap '
	grep -h 'ECO-INFO.*spares used\|ECO-ROUTE\|ECO-CHECK' $(ECO_LAYOUT)/map.log $(ECO_LAYOUT)/route.log $(ECO_LAYOUT)/check.log
	mv $(ECO_LAYOUT)/patched.def $@

$(ECO_LAYOUT)/9_eco.gds: $(ECO_LAYOUT)/9_eco.def flow/stream_gds.py $(TECH_DIR)/tech.mk
	$(PYTHON) flow/stream_gds.py --def $< --top $(TOP) $(FLOW_GDS_INPUTS) $@ > $(ECO_LAYOUT)/9_eco_gds.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/9_eco_gds.log; exit 1; }

.PHONY: eco
eco: $(ECO_DIR)/synth/$(TOP).v $(ECO_LAYOUT)/9_eco.gds

# CHECKS OF THE CHANGE
# The floorplan check, the scan flush and the equivalence with the patched RTL, on the
# database of the change. The spares it used are no longer tied, and the check is told so.
# Equivalence goes in two proofs: the patched RTL against its synthesized netlist (with the
# synthesis stages as hints), and that netlist against the netlist of the change, gate level
# against gate level. The direct proof of the change's netlist against the RTL ended without
# an answer: the hints do not reach the spares' logic, and without them the multiplier of the
# mixing unit is not decided within the budget.
$(ECO_LAYOUT)/check_routed.pass: $(ECO_LAYOUT)/9_eco.def scripts/check_floorplan.tcl flow/density.tcl $(FLOW_COMMON)
	SPARES_USED=$(ECO_LAYOUT)/spares_used.txt CHECK_INPUT=$(ECO_LAYOUT)/9_eco.odb $(FLOW_RUN) scripts/check_floorplan.tcl \
	    > $(ECO_LAYOUT)/check_routed.log 2>&1 && status=0 || status=$$?; \
	    grep -h '^CHECK' $(ECO_LAYOUT)/check_routed.log || tail -20 $(ECO_LAYOUT)/check_routed.log; exit $$status
	touch $@

ECO_KEEP = -o $(ECO_DIR)/synth/$(TOP).v -o $(ECO_LAYOUT)/9_eco.def -o $(FLOW_DIR)/3_scan_chains.txt

.PHONY: eco-checks
eco-checks: $(ECO_LAYOUT)/check_routed.pass
	$(MAKE) reset-x RTL_FILES="$(ECO_RTL_FILES)" BENCH_DIR=$(ECO_DIR)/bench
	$(MAKE) scan-flush SCAN_NETLIST=$(ECO_LAYOUT)/9_eco.v SCAN_CHAIN_LIST=$(FLOW_DIR)/3_scan_chains.txt \
	    SCAN_STAGES=u_config_crossing.u_idle_sync.stage1_q:pclk
	$(MAKE) $(ECO_KEEP) EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_NETLIST=$(ECO_LAYOUT)/9_eco.v SYNTH_DIR=$(ECO_DIR)/synth \
	    RTL_FILES="$(ECO_RTL_FILES)" $(ECO_DIR)/equiv/synth/pass $(ECO_DIR)/equiv/net/pass

# HAND-OFF VIEWS OF THE CHANGE
# The release's hand-off rules run on a folder whose 8_eco files are those of the change. The
# SDC check finds the change's DEF among the inputs of the change's sign-off report under its
# own name, and the worst register-to-register paths are named as for the release.
ECO_VIEW := $(ECO_DIR)/view
ECO_HANDOFF := build/handoff_eco
ECO_SIGNOFF_REPORT := build/signoff/$(TOP)-eco/report.json

.PHONY: eco-handoff
eco-handoff: $(ECO_LAYOUT)/9_eco.gds
	mkdir -p $(ECO_VIEW)
	for suffix in odb def gds v; do ln -sfn ../flow/9_eco.$$suffix $(ECO_VIEW)/8_eco.$$suffix; done
	ln -sfn ../../flow/3_scan_chains.txt $(ECO_VIEW)/3_scan_chains.txt
	$(MAKE) $(addprefix -o $(ECO_VIEW)/8_eco.,odb def gds v) -o $(ECO_VIEW)/3_scan_chains.txt FLOW_DIR=$(ECO_VIEW) \
	    HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_SIGNOFF_REPORT=$(ECO_SIGNOFF_REPORT) HANDOFF_SIGNOFF_LAYOUT=$(ECO_LAYOUT)/9_eco.def \
	    handoff check-handoff check-abstract register-paths
