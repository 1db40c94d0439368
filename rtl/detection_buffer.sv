// Two-entry buffer between the detection port and the sequencer.
module detection_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         det_valid_i,
  input  logic [127:0] det_data_i,
  output logic         det_ready_o,
  output logic         valid_o,
  output logic [127:0] data_o,
  input  logic         take_i,
  input  logic         accept_i
);

  logic         spare_valid_q;
  logic [127:0] spare_data_q;
  logic         push, pop;
  logic         head_valid_d, spare_valid_d;

  assign push = det_valid_i & det_ready_o;
  assign pop  = valid_o & take_i;

  // OCCUPANCY
  always_comb begin
    head_valid_d  = valid_o;
    spare_valid_d = spare_valid_q;
    if (pop) begin
      head_valid_d  = spare_valid_q | push;
      spare_valid_d = spare_valid_q & push;
    end else if (push) begin
      head_valid_d  = 1'b1;
      spare_valid_d = valid_o;
    end
  end

  // Ready is registered, so it looks one word ahead: it stays high only while a word can still enter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_o       <= 1'b0;
      spare_valid_q <= 1'b0;
      det_ready_o   <= 1'b0;
    end else begin
      valid_o       <= head_valid_d;
      spare_valid_q <= spare_valid_d;
      det_ready_o   <= accept_i & ~spare_valid_d;
    end
  end

  // DATA
  // The head loads on a take, or from the port while it is empty; the spare from the port while
  // the head is full. Ready stands for the valid port in both enables.
  logic data_clk, spare_clk;

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  ((det_ready_o & ~valid_o) | take_i),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (det_ready_o & valid_o),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_o <= '0;
    end else begin
      if (pop && spare_valid_q)      data_o <= spare_data_q;
      else if (push && (pop || !valid_o)) data_o <= det_data_i;
    end
  end

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_data_q <= '0;
    end else begin
      if (push && valid_o && !(pop && !spare_valid_q)) spare_data_q <= det_data_i;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) no_overflow: assert (!(push && spare_valid_q && !pop))
      else $error("detection_buffer %m: word pushed into a full buffer");
  end
`endif

endmodule
