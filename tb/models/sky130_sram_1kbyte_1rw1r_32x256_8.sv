// Behavioural model of the 256x32 two-port SRAM macro for the simulator.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [256];

  // INPUT REGISTERS
  logic        csb0_q, web0_q, csb1_q;
  logic [3:0]  wmask0_q;
  logic [7:0]  addr0_q, addr1_q;
  logic [31:0] din0_q;

  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // PORT 0
  // The write lands in the array during the cycle. A select or enable that is not a clean 0 or 1
  // spoils the addressed word, or the whole array when the address is unknown as well.
  always @(negedge clk0) begin
    if (csb0_q === 1'b0 && web0_q === 1'b0) begin
      if ($isunknown(addr0_q)) begin
        for (int word = 0; word < 256; word++) memory[word] <= 'x;
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (wmask0_q[lane] === 1'b1)      memory[addr0_q][lane*8 +: 8] <= din0_q[lane*8 +: 8];
          else if (wmask0_q[lane] !== 1'b0) memory[addr0_q][lane*8 +: 8] <= 'x;
        end
      end
    end else if (csb0_q !== 1'b1 && web0_q !== 1'b1) begin
      if (!$isunknown(addr0_q)) memory[addr0_q] <= 'x;
    end
  end

  always @(negedge clk0) begin
    if (csb0_q === 1'b0 && web0_q === 1'b1)
      dout0 <= $isunknown(addr0_q) ? 'x : memory[addr0_q];
    else if (csb0_q !== 1'b1)
      dout0 <= 'x;
  end

  // PORT 1
  // A read of the word that port 0 writes at the same edge returns X.
  logic collision;

  assign collision = csb0_q === 1'b0 && web0_q === 1'b0 && csb1_q === 1'b0 && addr0_q == addr1_q;

  always @(negedge clk1) begin
    if (csb1_q === 1'b0)
      dout1 <= ($isunknown(addr1_q) || collision) ? 'x : memory[addr1_q];
    else if (csb1_q !== 1'b1)
      dout1 <= 'x;
  end

endmodule
