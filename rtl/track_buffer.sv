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
  logic                  pop, load_output, from_store, into_store;

  assign pop         = track_valid_o & track_ready_i;
  assign load_output = pop | ~track_valid_o;
  assign from_store  = load_output & (stored_q != '0);
  assign into_store  = push_i & ~(load_output & stored_q == '0);

  logic                  valid_d;
  logic [COUNT_BITS-1:0] stored_d;

  assign valid_d  = load_output ? (from_store | push_i) : track_valid_o;
  assign stored_d = stored_q + COUNT_BITS'(into_store) - COUNT_BITS'(from_store);

  function automatic logic [PTR_BITS-1:0] next_ptr(input logic [PTR_BITS-1:0] ptr);
    return (ptr == PTR_BITS'(STORE - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)           track_valid_o <= 1'b0;
    else if (load_output) track_valid_o <= from_store | push_i;
  end

  // The data loads from the store or on a push; the ready port is left out of the enable.
  logic output_clk;

  clock_gate u_output_gate (
    .clk     (clk),
    .enable  (push_i || stored_q != '0),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_data_o <= '0;
    end else if (load_output) begin
      if (from_store)  track_data_o <= store[head_q];
      else if (push_i) track_data_o <= beat_i;
    end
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

  // One gate per entry, open on a push at the tail; the ready port is left out of the enable.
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
      if (into_store && tail_q == PTR_BITS'(entry)) value_q <= beat_i;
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
