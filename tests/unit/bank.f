--timescale 1ns/1ps
rtl/dulcimer_pkg.sv
rtl/sram_256x32.sv
rtl/clock_gate.sv
tb/models/sky130_fd_sc_hd__sdlclkp_4.sv
rtl/operand_bank.sv
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
tests/unit/bank_tb.sv
