--timescale 1ns/1ps
rtl/dulcimer_pkg.sv
rtl/reset_sync.sv
rtl/revision_id.sv
rtl/clock_gate.sv
tb/models/sky130_fd_sc_hd__sdlclkp_4.sv
rtl/apb_registers.sv
tests/models/sky130_fd_sc_hd__conb_1.sv
tests/unit/apb_tb.sv
