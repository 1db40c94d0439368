--timescale 1ns/1ps
rtl/dulcimer_pkg.sv
rtl/reset_sync.sv
rtl/apb_registers.sv
tests/unit/apb_tb.sv
