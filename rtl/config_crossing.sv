// Configuration crossing from pclk to clk: held snapshot and four-phase handshake.
module config_crossing
  import dulcimer_pkg::*;
(
  input  logic         test_mode,
  input  logic         scan_en,

  // APB side
  input  logic         pclk,
  input  logic         presetn,            // synchronized APB reset
  input  core_config_t working_i,
  input  logic         commit_i,
  input  logic         commit_track_i,
  output logic         commit_allowed_o,
  output logic         pending_o,
  output logic         core_reset_o,
  output logic         core_ready_o,
  output logic         core_idle_o,
  output logic [7:0]   generation_o,

  // core side
  input  logic         clk,
  input  logic         rst_n,              // synchronized core reset
  output core_config_t cfg_o,
  output logic         cfg_request_o,
  input  logic         cfg_apply_i,
  output logic         cfg_ready_o,
  input  logic         core_idle_i,
  output logic         track_cmd_valid_o,
  output track_cmd_t   track_cmd_o
);

  // CORE STATE SEEN ON PCLK
  // The core reset first stretches through a reset synchronizer on pclk, so a pulse of one clk cycle is
  // still seen, and is then synchronized again because it asserts asynchronously to pclk.
  logic core_out_of_reset_async;
  logic core_out_of_reset;
  logic ack_seen;
  logic core_ready_seen;
  logic ack_q;

  reset_sync u_core_reset_stretch (
    .clk     (pclk),
    .rst_n_i (rst_n),
    .test_mode,
    .rst_n_o (core_out_of_reset_async)
  );

  // These three follow core state only, so presetn leaves them alone.
  sync_2ff #(.WIDTH(3)) u_core_state_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     ({core_out_of_reset_async, ack_q, cfg_ready_o}),
    .q     ({core_out_of_reset, ack_seen, core_ready_seen})
  );

  assign core_reset_o = ~core_out_of_reset;
  assign core_ready_o = core_ready_seen;

  // The idle level has no reset on this side, and reads 0 while the core is seen in reset.
  logic core_idle_seen;

  sync_2ff #(.WIDTH(1)) u_idle_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_idle_i),
    .q     (core_idle_seen)
  );

  assign core_idle_o = core_idle_seen & core_out_of_reset;

  // REQUEST AND GENERATION
  logic request_q;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request_q    <= 1'b0;
      generation_o <= 8'd0;
    end else begin
      if (commit_i) begin
        request_q    <= 1'b1;
        generation_o <= generation_o + 8'd1;
      end else if (ack_seen || core_reset_o) begin
        request_q    <= 1'b0;
      end
    end
  end

  assign pending_o        = request_q;
  assign commit_allowed_o = ~request_q & ~ack_seen & ~core_reset_o;

  // SNAPSHOT
  // No reset here: a presetn while the core copies the snapshot must not change it.
  logic         snapshot_clk;
  core_config_t snapshot_q;

  // The enable is qualified by the APB side being out of reset, as every pclk gate enable is.
  clock_gate u_snapshot_gate (
    .clk     (pclk),
    .enable  (commit_i & presetn),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q                 <= working_i;
    snapshot_q.track_cmd_valid <= commit_track_i;
    snapshot_q.generation      <= generation_o + 8'd1;
  end

  // CORE SIDE HANDSHAKE
  // The request synchronizer resets to 1 and the core arms only after it has seen the request low, so a
  // request raised before a core reset is never served after it.
  logic request_seen;
  logic armed_q;
  logic apply;

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_seen)
  );

  assign cfg_request_o = armed_q & request_seen & ~ack_q;
  assign apply         = cfg_apply_i & cfg_request_o;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q           <= 1'b0;
      ack_q             <= 1'b0;
      cfg_ready_o       <= 1'b0;
      track_cmd_valid_o <= 1'b0;
    end else begin
      if (!request_seen) armed_q <= 1'b1;
      if (apply)              ack_q <= 1'b1;
      else if (!request_seen) ack_q <= 1'b0;
      if (apply) cfg_ready_o <= 1'b1;
      track_cmd_valid_o <= apply & snapshot_q.track_cmd_valid;
    end
  end

  // CORE CONFIGURATION
  logic cfg_clk;

  clock_gate u_config_gate (
    .clk     (clk),
    .enable  (apply),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) cfg_o <= CONFIG_RESET;
    else        cfg_o <= snapshot_q;
  end

  assign track_cmd_o = cfg_o.track_cmd;

endmodule
