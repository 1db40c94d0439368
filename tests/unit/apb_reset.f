--timescale 1ns/1ps
rtl/dulcimer_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/revision_id.sv
rtl/apb_registers.sv
rtl/config_crossing.sv
tb/models/sky130_fd_sc_hd__sdlclkp_4.sv
tests/models/sky130_fd_sc_hd__conb_1.sv
tests/unit/apb_reset_tb.sv
