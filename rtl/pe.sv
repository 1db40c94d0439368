// Processing element: one lane of the array with its registers, operand select and multiply-add.
module pe
  import isa_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          busy_i,
  input  logic [4:0]    track_i,

  // instruction chain
  input  read_request_t read_i,
  output read_request_t read_o,
  input  lane_op_t      op_i,
  output lane_op_t      op_o,

  // neighbours
  input  logic [31:0]   west_i,
  output logic [31:0]   east_o,

  // own bank
  output logic          rd_en_o,
  output logic [8:0]    rd_addr_o,
  input  logic          rd_valid_i,
  input  logic [31:0]   rd_data_i,
  output logic          wr_en_o,
  output logic [8:0]    wr_addr_o,
  output logic [31:0]   wr_data_o,

  // ring write from the return path
  input  logic          ring_write_i,
  input  logic [3:0]    ring_word_i,
  input  logic [31:0]   ring_data_i
);

  // CONTROL CLOCK
  // The lane runs while the sequencer is busy, as one gate on busy used to run it. Registers that
  // load by use have gates of their own on clk, beside this one, so no gate drives another, and
  // each of their enables is qualified by busy to keep the lane frozen while it is low.
  logic control_clk;

  clock_gate u_control_gate (
    .clk     (clk),
    .enable  (busy_i),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  // READ REQUEST
  read_request_t read_q;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) read_q <= '0;
    else        read_q <= read_i;
  end

  assign read_o    = read_q;
  assign rd_en_o   = read_q.lanes[LANE];
  assign rd_addr_o = {track_i, read_q.word};

  // INSTRUCTION
  lane_op_t op_q;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) op_q <= '0;
    else        op_q <= op_i;
  end

  assign op_o = op_q;

  logic active;

  assign active = op_q.lanes[LANE];

  // BANK INPUT REGISTER
  logic [31:0] bank_q;
  logic        bank_valid_q;
  logic        bank_clk;

  clock_gate u_bank_input_gate (
    .clk     (clk),
    .enable  (busy_i & rd_valid_i),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk) bank_q <= rd_data_i;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) bank_valid_q <= 1'b0;
    else        bank_valid_q <= rd_valid_i;
  end

  // LOCAL REGISTERS
  logic [31:0] registers [REGISTERS];
  logic [31:0] result;

  typedef struct packed {
    logic       rf_write;
    logic [4:0] rd;
    logic       bank_write;
    logic [3:0] word;
    logic       east;
  } destination_t;

  destination_t destination_q [1:FWD_DISTANCE];
  destination_t done;

  assign done = destination_q[FWD_DISTANCE];

  // Each register has its own gate, open only in the cycle that writes it, so the register
  // file needs no hold multiplexers.
  for (genvar register = 0; register < REGISTERS; register++) begin : g_register
    logic        register_clk;
    logic [31:0] value_q;

    clock_gate u_register_gate (
      .clk     (clk),
      .enable  (busy_i && done.rf_write && done.rd == 5'(register)),
      .scan_en (scan_en),
      .gclk    (register_clk)
    );

    always_ff @(posedge register_clk) value_q <= result;

    assign registers[register] = value_q;
  end

  // OPERAND SELECT
  function automatic logic [31:0] operand(input logic [2:0] source, input logic [31:0] register_value,
                                          input logic [31:0] bank_value, input logic [31:0] west_value,
                                          input logic [31:0] forward_value, input logic [31:0] constant_value);
    case (source)
      SRC_RF:    return register_value;
      SRC_BANK:  return bank_value;
      SRC_WEST:  return west_value;
      SRC_FWD:   return forward_value;
      SRC_CONST: return constant_value;
      SRC_ONE:   return 32'h3F80_0000;
      default:   return 32'h0000_0000;
    endcase
  endfunction

  logic [31:0] a, b, c;

  assign a = operand(op_q.a_source, registers[op_q.ra], bank_q, west_i, result, op_q.constant);
  assign b = operand(op_q.b_source, registers[op_q.rb], bank_q, west_i, result, op_q.constant);
  assign c = operand(op_q.c_source, registers[op_q.rc], bank_q, west_i, result, op_q.constant);

  // MULTIPLY-ADD
  logic result_valid;

  fp32_fma u_fma (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .run_i          (busy_i),
    .valid_i        (active),
    .a_i            (a),
    .b_i            (b),
    .c_i            (c),
    .negate_product_i (op_q.negate_product),
    .negate_addend_i  (op_q.negate_addend),
    .valid_o        (result_valid),
    .result_o       (result)
  );

  // DESTINATIONS
  // The destination travels beside the multiply-add so that it meets its result.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= FWD_DISTANCE; stage++) destination_q[stage] <= '0;
    end else begin
      destination_q[1] <= '{rf_write:   active & op_q.rf_write,
                             rd:         op_q.rd,
                             bank_write: active & op_q.bank_write,
                             word:       op_q.write_word,
                             east:       active & op_q.east};
      for (int stage = 2; stage <= FWD_DISTANCE; stage++) destination_q[stage] <= destination_q[stage-1];
    end
  end

  // EAST OUTPUT
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) east_o <= '0;
    else        east_o <= done.east ? result : west_i;
  end

  // WRITEBACK
  assign wr_en_o   = done.bank_write | ring_write_i;
  assign wr_addr_o = {track_i, done.bank_write ? done.word : ring_word_i};
  assign wr_data_o = done.bank_write ? result : ring_data_i;

`ifndef SYNTHESIS
  // ASSERTIONS
  // The checks start once rst_n has been seen asserted and released, because the flops hold random
  // values at power-up until the reset synchronizer acts.
  logic       reset_seen_q = 1'b0;
  logic [5:1] read_issued_q;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) reset_seen_q <= 1'b1;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) read_issued_q <= '0;
    else        read_issued_q <= {read_issued_q[4:1], rd_en_o};
  end

  // The request register adds one cycle to the bank's 4, so data meets the lane 5 cycles after the request.
  always_ff @(posedge control_clk) begin
    if (rst_n && reset_seen_q) begin
      assert (read_issued_q[5] == bank_valid_q)
        else $error("pe %0d: bank data not at the input register exactly %0d cycles after its address register",
                    LANE, 4);
      assert (!(active && bank_valid_q == 1'b0 &&
                (op_q.a_source == SRC_BANK || op_q.b_source == SRC_BANK || op_q.c_source == SRC_BANK)))
        else $error("pe %0d: bank operand used without a read", LANE);
      assert (!(done.bank_write && ring_write_i))
        else $error("pe %0d: own result and ring word written to the bank in one cycle", LANE);
      assert (!(done.bank_write || done.rf_write || done.east) || result_valid)
        else $error("pe %0d: result missing %0d cycles after issue", LANE, FWD_DISTANCE);
    end
  end
`endif

endmodule
