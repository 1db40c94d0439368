SCAN_DIR := build/scan
SCAN_NETLIST ?= build/flow/4_place.v
SCAN_CHAIN_LIST ?= build/flow/3_scan_chains.txt
SCAN_SEED ?= 1
SCAN_RUN_DIR = $(SCAN_DIR)/$(basename $(notdir $(SCAN_NETLIST)))
SCAN_CELL_MODELS = $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/,primitives.v sky130_fd_sc_hd.v)
SCAN_SOURCES = $(SCAN_CELL_MODELS) tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv $(SCAN_NETLIST) tb/scan_flush_tb.sv

# SCAN SHIFT FLUSH
# The chain list gives the expected lengths. The netlist runs from a random state in two states,
# and a run passes only when the simulator exits cleanly and its last line is BENCH PASS.
# The layout's views are not prerequisites, so that a flush never starts the flow. It judges
# the netlist and chain list in place, which must come from one run of the flow.
.PHONY: scan-flush
scan-flush:
	@for input in $(SCAN_NETLIST) $(SCAN_CHAIN_LIST); do \
	    test -s $$input || { echo "FAIL scan-flush: $$input is missing"; exit 1; }; done
	@rm -rf $(SCAN_RUN_DIR)
	@mkdir -p $(SCAN_RUN_DIR)
	$(PYTHON) scripts/scan_chains.py --chains $(SCAN_CHAIN_LIST) --netlist $(SCAN_NETLIST) \
	    --crossing doc/crossing.rst $(addprefix --stage ,$(SCAN_STAGES)) --output $(SCAN_RUN_DIR)/chains.txt
	@$(VERILATE) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= --top-module scan_flush_tb \
	    -Mdir $(SCAN_RUN_DIR)/sim -o flush $(SCAN_SOURCES) > $(SCAN_RUN_DIR)/verilate.log 2>&1 \
	    || { tail -n 30 $(SCAN_RUN_DIR)/verilate.log; echo "FAIL scan-flush: no build of $(SCAN_NETLIST)"; exit 1; }
	@$(SCAN_RUN_DIR)/sim/flush +chains=$(SCAN_RUN_DIR)/chains.txt +verilator+rand+reset+2 \
	    +verilator+seed+$(SCAN_SEED) > $(SCAN_RUN_DIR)/flush.log 2>&1 \
	    && grep -v '^- ' $(SCAN_RUN_DIR)/flush.log | tail -n 1 | grep -qx 'BENCH PASS' \
	    && { grep '^chain' $(SCAN_RUN_DIR)/flush.log; echo "PASS scan-flush $(SCAN_NETLIST)"; } \
	    || { tail -n 20 $(SCAN_RUN_DIR)/flush.log; echo "FAIL scan-flush $(SCAN_NETLIST) (see $(SCAN_RUN_DIR)/flush.log)"; exit 1; }
