// Beat buffer between the core and the track port.
module track_buffer #(
  parameter int DEPTH = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push_i,
  input  logic [127:0]               beat_i,
  output logic [$clog2(DEPTH+1)-1:0] free_o,
  output logic                       track_valid_o,
  output logic [127:0]               track_data_o,
  input  logic                       track_ready_i
);

  // The output register holds one beat and the store the other DEPTH-1. Keep DEPTH-1 a power
  // of two, so that every pointer value names a store entry.
  localparam int STORE = DEPTH - 1;
  localparam int PTR_BITS = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [127:0]          store [STORE];
  logic [PTR_BITS-1:0]   head_q, tail_q;
  logic [COUNT_BITS-1:0] stored_q;
  logic                  stored_any, pop, load_output, from_store, into_store;

  // Ready arrives late from the neighbour, so it is the only late term into the output
  // register's load. The next beat and its select come from flops.
  assign stored_any  = stored_q != '0;
  assign pop         = track_valid_o & track_ready_i;
  assign load_output = pop | ~track_valid_o;
  assign from_store  = load_output & stored_any;
  assign into_store  = push_i & ~(load_output & ~stored_any);

  logic                  valid_d;
  logic [COUNT_BITS-1:0] stored_d;

  // Kept as a net, so that synthesis leaves ready at the last multiplexer before the output flops
  // instead of folding the load select into the store's head select.
  (* keep *) logic [127:0] next_beat;

  assign valid_d   = load_output ? (stored_any | push_i) : track_valid_o;
  assign stored_d  = stored_q + COUNT_BITS'(into_store) - COUNT_BITS'(from_store);
  assign next_beat = stored_any ? store[head_q] : beat_i;

  function automatic logic [PTR_BITS-1:0] next_ptr(input logic [PTR_BITS-1:0] ptr);
    return (ptr == PTR_BITS'(STORE - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) track_valid_o <= 1'b0;
    else        track_valid_o <= valid_d;
  end

  // The gate passes an edge only with a beat stored or pushed, so the data holds otherwise.
  logic output_clk;

  clock_gate u_output_gate (
    .clk     (clk),
    .enable  (push_i || stored_any),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n)           track_data_o <= '0;
    else if (load_output) track_data_o <= next_beat;
  end

  // STORE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q   <= '0;
      tail_q   <= '0;
      stored_q <= '0;
    end else begin
      if (from_store) head_q <= next_ptr(head_q);
      if (into_store) tail_q <= next_ptr(tail_q);
      stored_q <= stored_d;
    end
  end

  // Every push writes the entry at the tail, which is free. The tail moves only when the beat
  // stays in the store, so a beat that goes straight to the output register leaves the entry
  // unused, and the entries load without ready.
  for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] value_q;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (push_i && tail_q == PTR_BITS'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= beat_i;
    end

    assign store[entry] = value_q;
  end

  // FREE SLOTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) free_o <= COUNT_BITS'(DEPTH);
    else        free_o <= COUNT_BITS'(DEPTH) - stored_d - COUNT_BITS'(valid_d);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) no_overflow: assert (!(push_i && free_o == '0))
      else $error("track_buffer %m: beat pushed into a full buffer");
  end
`endif

endmodule
