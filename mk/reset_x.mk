RESET_X_NETLIST ?= build/flow/8_eco.v
RESET_X_DIR ?= build/reset_x_routed
RESET_X_TIMEOUT ?= 600
RESET_X_CELL_MODELS = $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/,primitives.v sky130_fd_sc_hd.v)
RESET_X_SOURCES = $(RESET_X_CELL_MODELS) tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv $(RESET_X_NETLIST) tb/reset_x_tb.sv

# FOUR-STATE RESET CHECK OF THE ROUTED NETLIST
# The netlist is judged in place, so the check never starts the flow. A run passes only when the
# simulator ends cleanly within the limit and the last line of the log is BENCH PASS. Its warnings
# on the kit's cell models come after the testbench's last line, so they go to a file of their own.
#
# Flops and latches take 1 ns (UNIT_DELAY=#1) because the clock tree's buffers have no delay, and
# a flop on a short branch could otherwise race its data into a flop on a longer one.
.PHONY: reset-x-routed
reset-x-routed:
	@for input in $(RESET_X_SOURCES); do \
	    test -s $$input || { echo "FAIL reset-x-routed: $$input is missing"; exit 1; }; done
	@rm -rf $(RESET_X_DIR)
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(RESET_X_SOURCES) > $(RESET_X_DIR)/files.f
	@start=$$(date +%s%N); status=0; \
	timeout -k 30 $(RESET_X_TIMEOUT) $(SIMULATE) -DFUNCTIONAL '-DUNIT_DELAY=#1' -f $(RESET_X_DIR)/files.f \
	    --top reset_x_tb > $(RESET_X_DIR)/reset_x.log 2> $(RESET_X_DIR)/messages.log \
	    || status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if [ $$status -eq 0 ] && tail -n 1 $(RESET_X_DIR)/reset_x.log | grep -qx 'BENCH PASS'; then \
	    echo "PASS reset-x-routed $(RESET_X_NETLIST) ($$milliseconds ms)"; \
	else \
	    tail -n 20 $(RESET_X_DIR)/reset_x.log; tail -n 5 $(RESET_X_DIR)/messages.log; \
	    if [ $$status -eq 124 ]; then \
	        echo "FAIL reset-x-routed $(RESET_X_NETLIST): no end within $(RESET_X_TIMEOUT) s"; \
	    else \
	        echo "FAIL reset-x-routed $(RESET_X_NETLIST) (exit $$status after $$milliseconds ms, see $(RESET_X_DIR)/reset_x.log)"; \
	    fi; \
	    exit 1; \
	fi
