// Reset synchronizer: asserts with the reset pin, releases on the second edge of clk.
module reset_sync (
  input  logic clk,
  input  logic rst_n_i,
  input  logic test_mode,
  output logic rst_n_o
);

  logic stage1_q;  // metastable stage, never a scan chain end
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Test mode hands the pin straight to the flops so that scan controls every reset.
  assign rst_n_o = test_mode ? rst_n_i : stage2_q;

endmodule
