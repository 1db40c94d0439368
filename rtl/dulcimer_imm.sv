// Dulcimer-IMM top level: stream buffers, sequencer, processing array, banks, shared units and APB.
module dulcimer_imm
  import dulcimer_pkg::*;
  import isa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         detection_valid,
  input  logic [127:0] detection_data,
  output logic         detection_ready,

  output logic         track_valid,
  output logic [127:0] track_data,
  input  logic         track_ready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_i   (rst_n),
    .test_mode (test_mode),
    .rst_n_o   (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_i   (presetn),
    .test_mode (test_mode),
    .rst_n_o   (apb_rst_n)
  );

  // APB REGISTERS AND CROSSING
  core_config_t working;
  core_config_t cfg;
  logic         commit, commit_track, commit_allowed, pending, core_reset_seen, core_ready_seen;
  logic         core_idle_q, core_idle_seen;
  logic [7:0]   generation;
  logic         cfg_request, cfg_apply, cfg_ready, track_cmd_valid;
  track_cmd_t   track_cmd;

  apb_registers u_apb_registers (
    .pclk             (pclk),
    .presetn          (apb_rst_n),
    .scan_en          (scan_en),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .working_o        (working),
    .commit_o         (commit),
    .commit_track_o   (commit_track),
    .commit_allowed_i (commit_allowed),
    .pending_i        (pending),
    .core_reset_i     (core_reset_seen),
    .core_ready_i     (core_ready_seen),
    .core_idle_i      (core_idle_seen),
    .generation_i     (generation)
  );

  config_crossing u_config_crossing (
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .pclk              (pclk),
    .presetn           (apb_rst_n),
    .working_i         (working),
    .commit_i          (commit),
    .commit_track_i    (commit_track),
    .commit_allowed_o  (commit_allowed),
    .pending_o         (pending),
    .core_reset_o      (core_reset_seen),
    .core_ready_o      (core_ready_seen),
    .core_idle_o       (core_idle_seen),
    .generation_o      (generation),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_o             (cfg),
    .cfg_request_o     (cfg_request),
    .cfg_apply_i       (cfg_apply),
    .cfg_ready_o       (cfg_ready),
    .core_idle_i       (core_idle_q),
    .track_cmd_valid_o (track_cmd_valid),
    .track_cmd_o       (track_cmd)
  );

  // STREAM BUFFERS
  logic         det_valid, det_take;
  logic [127:0] det_data;
  logic         push;
  logic [127:0] beat;
  localparam int TRACK_DEPTH = 5;                // one record and two beats
  logic [$clog2(TRACK_DEPTH+1)-1:0] free;

  detection_buffer u_detection_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .det_valid_i (detection_valid),
    .det_data_i  (detection_data),
    .det_ready_o (detection_ready),
    .valid_o     (det_valid),
    .data_o      (det_data),
    .take_i      (det_take),
    .accept_i    (cfg_ready)
  );

  track_buffer #(.DEPTH(TRACK_DEPTH)) u_track_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .push_i        (push),
    .beat_i        (beat),
    .free_o        (free),
    .track_valid_o (track_valid),
    .track_data_o  (track_data),
    .track_ready_i (track_ready)
  );

  // SEQUENCER
  logic          busy, sequencer_idle;
  logic [4:0]    track;
  read_request_t read_chain [N_PE+1];
  lane_op_t      op_chain   [N_PE+1];
  logic          ring_write [N_PE];
  logic [3:0]    ring_word  [N_PE];
  logic [31:0]   ring;
  logic          loop, hold;
  logic          cordic_valid, rsqrt_valid, mixing_valid;
  logic [3:0]    cordic_op, rsqrt_op, mixing_op;

  sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .det_valid_i       (det_valid),
    .det_data_i        (det_data),
    .det_take_o        (det_take),
    .free_i            (4'(free)),
    .push_o            (push),
    .beat_o            (beat),
    .cfg_i             (cfg),
    .cfg_request_i     (cfg_request),
    .cfg_apply_o       (cfg_apply),
    .track_cmd_valid_i (track_cmd_valid),
    .track_cmd_i       (track_cmd),
    .busy_o            (busy),
    .idle_o            (sequencer_idle),
    .track_o           (track),
    .read_o            (read_chain[0]),
    .op_o              (op_chain[0]),
    .ring_write_o      (ring_write),
    .ring_word_o       (ring_word),
    .ring_i            (ring),
    .loop_o            (loop),
    .hold_o            (hold),
    .cordic_valid_o    (cordic_valid),
    .cordic_op_o       (cordic_op),
    .rsqrt_valid_o     (rsqrt_valid),
    .rsqrt_op_o        (rsqrt_op),
    .mixing_valid_o    (mixing_valid),
    .mixing_op_o       (mixing_op)
  );

  // CORE IDLE
  // No detection word held, no update, initialisation or commit running, and no beat in the
  // track buffer, whose output register is empty only when its store is.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) core_idle_q <= 1'b0;
    else             core_idle_q <= sequencer_idle & ~det_valid & ~track_valid;
  end

  // PROCESSING ARRAY AND BANKS
  logic [31:0] west    [N_PE+1];
  logic [31:0] tap     [N_PE];
  logic [31:0] entry;

  assign west[0] = entry;

  for (genvar lane = 0; lane < N_PE; lane++) begin : g_lane
    logic        rd_en, rd_valid, wr_en;
    logic [8:0]  rd_addr, wr_addr;
    logic [31:0] rd_data, wr_data;

    pe #(.LANE(lane)) u_pe (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .busy_i       (busy),
      .track_i      (track),
      .read_i       (read_chain[lane]),
      .read_o       (read_chain[lane+1]),
      .op_i         (op_chain[lane]),
      .op_o         (op_chain[lane+1]),
      .west_i       (west[lane]),
      .east_o       (west[lane+1]),
      .rd_en_o      (rd_en),
      .rd_addr_o    (rd_addr),
      .rd_valid_i   (rd_valid),
      .rd_data_i    (rd_data),
      .wr_en_o      (wr_en),
      .wr_addr_o    (wr_addr),
      .wr_data_o    (wr_data),
      .ring_write_i (ring_write[lane]),
      .ring_word_i  (ring_word[lane]),
      .ring_data_i  (tap[lane])
    );

    operand_bank u_bank (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .rd_en    (rd_en),
      .rd_addr  (rd_addr),
      .rd_valid (rd_valid),
      .rd_data  (rd_data),
      .wr_en    (wr_en),
      .wr_addr  (wr_addr),
      .wr_data  (wr_data)
    );
  end

  // RETURN PATH
  logic [31:0] hold_value;
  logic        cordic_done, rsqrt_done, mixing_done;
  logic [31:0] cordic_result0, cordic_result1, rsqrt_result, mixing_result;

  return_path u_return_path (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .east_i           (west[N_PE]),
    .tap_o            (tap),
    .ring_o           (ring),
    .loop_i           (loop),
    .hold_i           (hold),
    .hold_o           (hold_value),
    .cordic_valid_i   (cordic_done),
    .cordic_result0_i (cordic_result0),
    .cordic_result1_i (cordic_result1),
    .rsqrt_valid_i    (rsqrt_done),
    .rsqrt_result_i   (rsqrt_result),
    .mixing_valid_i   (mixing_done),
    .mixing_result_i  (mixing_result),
    .entry_o          (entry)
  );

  // SHARED UNITS
  // A unit's clock runs from the issue of an operation to its result, and only while busy.
  logic cordic_clk, rsqrt_clk, mixing_clk;
  logic cordic_active, rsqrt_active, mixing_active;

  clock_gate u_cordic_gate (
    .clk     (clk),
    .enable  (busy & (cordic_valid | cordic_active)),
    .scan_en (scan_en),
    .gclk    (cordic_clk)
  );

  clock_gate u_rsqrt_gate (
    .clk     (clk),
    .enable  (busy & (rsqrt_valid | rsqrt_active)),
    .scan_en (scan_en),
    .gclk    (rsqrt_clk)
  );

  clock_gate u_mixing_gate (
    .clk     (clk),
    .enable  (busy & (mixing_valid | mixing_active)),
    .scan_en (scan_en),
    .gclk    (mixing_clk)
  );

  // Only VECTOR takes two operands, the held x and the ring's y; the others take the ring value.
  logic [1:0] cordic_function;

  assign cordic_function = cordic_op == UNIT_VECTOR ? 2'd0 : cordic_op == UNIT_ROTATE ? 2'd1 : 2'd2;

  cordic u_cordic (
    .clk       (cordic_clk),
    .rst_n     (core_rst_n),
    .valid_i   (cordic_valid),
    .op_i      (cordic_function),
    .x_i       (cordic_op == UNIT_VECTOR ? hold_value : ring),
    .y_i       (ring),
    .valid_o   (cordic_done),
    .active_o  (cordic_active),
    .result0_o (cordic_result0),
    .result1_o (cordic_result1)
  );

  rsqrt_seed u_rsqrt_seed (
    .clk      (rsqrt_clk),
    .rst_n    (core_rst_n),
    .valid_i  (rsqrt_valid),
    .op_i     (rsqrt_op == UNIT_RSQRT),
    .x_i      (ring),
    .valid_o  (rsqrt_done),
    .active_o (rsqrt_active),
    .result_o (rsqrt_result)
  );

  // The maximum is symmetric in its operands, so the ring value is a for every operation.
  mixing_unit u_mixing_unit (
    .clk      (mixing_clk),
    .rst_n    (core_rst_n),
    .valid_i  (mixing_valid),
    .op_i     (mixing_op == UNIT_LN ? 2'd0 : mixing_op == UNIT_EXP ? 2'd1 : 2'd2),
    .a_i      (ring),
    .b_i      (hold_value),
    .valid_o  (mixing_done),
    .active_o (mixing_active),
    .result_o (mixing_result)
  );

endmodule
