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
