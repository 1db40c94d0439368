// Two-flop synchronizer for a level that crosses into the clock domain of clk.
module sync_2ff #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;  // metastable stage, never a scan chain end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= RESET_VALUE;
      q        <= RESET_VALUE;
    end else begin
      stage1_q <= d;
      q        <= stage1_q;
    end
  end

endmodule
