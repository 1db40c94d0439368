// 256x32 operand memory, written through port 0 and read through port 1.
module sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data   // valid after the falling edge that follows the sampling edge
);

  logic [31:0] unused_dout0;

  // PORT CLOCKS
  // The macro draws the same energy on every clock edge whether its port is selected or not, so
  // each port's clock runs only in a cycle that uses it. Port 0 gets one more edge after a write
  // to register its deselect, since a select left registered would flag a read of that word as a
  // collision. The delay flop has no reset, so a core reset right after a write keeps that edge.
  logic write_clk, read_clk;
  logic write_tail_q;

  always_ff @(posedge clk) write_tail_q <= wr_en;

  clock_gate u_write_clock_gate (
    .clk     (clk),
    .enable  (wr_en | write_tail_q),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  clock_gate u_read_clock_gate (
    .clk     (clk),
    .enable  (rd_en),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // Each port is selected only in a cycle that uses it, to keep the macro idle otherwise.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (unused_dout0),
    .clk1   (read_clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

endmodule
