EQUIV_DIR := build/equiv
EQUIV_NETLIST ?= build/flow/4_place.v
EQUIV_CELL_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
EQUIV_MEMORY_LIB = $(TECH_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib
EQUIV_SCAN_OUTPUTS := scan_out

# Reference: the RTL as word-level cells, without the scan outputs that only the netlist drives.
$(EQUIV_DIR)/inputs.sha256: $(TECH_DIR)/tech.tcl FORCE
	$(call stamp,$@,$(RTL_FILES) $(EQUIV_CELL_LIB) $(EQUIV_MEMORY_LIB),$(SYNTHESIZE) $$($(SYNTHESIZE) --version 2>&1 | head -1))

$(EQUIV_DIR)/reference/ref.v: $(EQUIV_DIR)/inputs.sha256
	mkdir -p $(@D)
	$(SYNTHESIZE) ref --top $(TOP) --lib $(EQUIV_CELL_LIB) --lib $(EQUIV_MEMORY_LIB) \
	    $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --findings $(@D)/findings.txt -o $@ $(RTL_FILES) \
	    > $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }

# $(call equiv_job,NAME,NETLIST): proves NETLIST against the reference in $(EQUIV_DIR)/NAME.
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so the job
# runs in the real folder of its directory with every input copied one folder below.
define equiv_job
$(EQUIV_DIR)/$1.sha256: $(EQUIV_DIR)/reference/ref.v $2 $(SYNTH_DIR)/$(TOP).v FORCE
	$$(call stamp,$$@,$(EQUIV_DIR)/reference/ref.v $2 tools/equiv.yaml flow/strip_ports.tcl,$(EQUIV_CHECK) $$$$($(EQUIV_CHECK) --version 2>&1 | head -1))

$(EQUIV_DIR)/$1/pass: $(EQUIV_DIR)/$1.sha256
	rm -rf $(EQUIV_DIR)/$1 && mkdir -p $(EQUIV_DIR)/$1/in
	cp $(EQUIV_DIR)/reference/ref.v $(EQUIV_DIR)/reference/ref.v.boxes $(EQUIV_DIR)/$1/in/
	cp $(EQUIV_CELL_LIB) $(EQUIV_DIR)/$1/in/cells.lib
	cp $(EQUIV_MEMORY_LIB) $(EQUIV_DIR)/$1/in/memory.lib
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$1/in/stages
	$(TCLSH) flow/strip_ports.tcl $2 $(EQUIV_DIR)/$1/in/net.v $(EQUIV_SCAN_OUTPUTS)
	cp tools/equiv.yaml $(EQUIV_DIR)/$1/job.yaml
	cd "$$$$(realpath $(EQUIV_DIR)/$1)" && { $(EQUIV_CHECK) --config job.yaml > run.log 2>&1 && status=0 || status=$$$$?; \
	    grep -h 'Verdict' equiv.log || tail -20 run.log; exit $$$$status; }
	touch $$@
endef

$(eval $(call equiv_job,synth,$(SYNTH_DIR)/$(TOP).v))
$(eval $(call equiv_job,placed,$(EQUIV_NETLIST)))

.PHONY: equiv equiv-synth
equiv: $(EQUIV_DIR)/placed/pass
equiv-synth: $(EQUIV_DIR)/synth/pass
