// Ring segment from the east end of the array back to the shared units and the entry of lane 0.
module return_path (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] east_i,           // east output of lane 3
  output logic [31:0] tap_o [4],        // ring value as it passes column q
  output logic [31:0] ring_o,           // west end, to the units, tests and record

  // ring operations at the west end
  input  logic        loop_i,
  input  logic        hold_i,
  output logic [31:0] hold_o,

  // unit results
  input  logic        cordic_valid_i,
  input  logic [31:0] cordic_result0_i,
  input  logic [31:0] cordic_result1_i,
  input  logic        rsqrt_valid_i,
  input  logic [31:0] rsqrt_result_i,
  input  logic        mixing_valid_i,
  input  logic [31:0] mixing_result_i,

  output logic [31:0] entry_o           // west input of lane 0
);

  // STAGES
  // Three stages carry the ring about 2 mm west: near column 2, near column 1 and at column 0.
  logic [31:0] stage_q [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q[1] <= '0;
      stage_q[2] <= '0;
      stage_q[3] <= '0;
    end else begin
      stage_q[1] <= east_i;
      stage_q[2] <= stage_q[1];
      stage_q[3] <= stage_q[2];
    end
  end

  assign tap_o[3] = east_i;
  assign tap_o[2] = stage_q[1];
  assign tap_o[1] = stage_q[2];
  assign tap_o[0] = stage_q[3];

  // The shared units and the sequencer take a copy of the last stage, loaded from the same
  // stage 2 value, so that it can be placed beside them in the west region.
  logic [31:0] ring_q;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ring_q <= '0;
    else        ring_q <= stage_q[2];
  end
  assign ring_o = ring_q;

  // UNIT OPERAND
  always_ff @(posedge clk) begin
    if (hold_i) hold_o <= stage_q[3];
  end

  // ENTRY
  logic        second_valid_q;
  logic [31:0] second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) second_valid_q <= 1'b0;
    else        second_valid_q <= cordic_valid_i;
  end

  always_ff @(posedge clk) begin
    if (cordic_valid_i) second_q <= cordic_result1_i;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)              entry_o <= '0;
    else if (cordic_valid_i) entry_o <= cordic_result0_i;
    else if (rsqrt_valid_i)  entry_o <= rsqrt_result_i;
    else if (mixing_valid_i) entry_o <= mixing_result_i;
    else if (second_valid_q) entry_o <= second_q;
    else if (loop_i)         entry_o <= stage_q[3];
    else                     entry_o <= '0;
  end

`ifndef SYNTHESIS
  // ASSERTIONS
  // The check starts once rst_n has been seen asserted and released, because the unit valid flags
  // hold random values at power-up until the reset synchronizer acts.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reset_seen_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen_q) begin
      assert ($countones({cordic_valid_i, rsqrt_valid_i, mixing_valid_i, second_valid_q, loop_i}) <= 1)
        else $error("return_path: two values due at the entry in one slot");
      assert (ring_q == stage_q[3])
        else $error("return_path: the units' copy differs from the last stage");
    end
  end
`endif

endmodule
