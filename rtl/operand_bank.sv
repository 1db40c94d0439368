// Operand bank of one PE: two macros behind a 4-cycle read and a 3-cycle writeback.
module operand_bank
  import dulcimer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data
);

  // READ ADDRESS REGISTER
  logic       rd_en_q;
  logic [8:0] rd_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) rd_en_q <= 1'b0;
    else        rd_en_q <= rd_en;
  end

  logic address_clk;

  clock_gate u_address_gate (
    .clk     (clk),
    .enable  (rd_en),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) rd_addr_q <= rd_addr;

  logic north_read, south_read;

  assign north_read = rd_en_q & ~rd_addr_q[8];
  assign south_read = rd_en_q &  rd_addr_q[8];

  // WRITEBACK STAGES
  logic        wb1_en_q, wb2_en_q;
  logic [8:0]  wb1_addr_q, wb2_addr_q;
  logic [31:0] wb1_data_q, wb2_data_q;
  logic        north_pad_en_q, south_channel_en_q;
  logic [7:0]  north_pad_addr_q, south_channel_addr_q;
  logic [31:0] north_pad_data_q, south_channel_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb1_en_q           <= 1'b0;
      wb2_en_q           <= 1'b0;
      north_pad_en_q     <= 1'b0;
      south_channel_en_q <= 1'b0;
    end else begin
      wb1_en_q           <= wr_en;
      wb2_en_q           <= wb1_en_q;
      north_pad_en_q     <= wb2_en_q & ~wb2_addr_q[8];
      south_channel_en_q <= wb2_en_q &  wb2_addr_q[8];
    end
  end

  // WRITE STAGE CLOCKS
  // Each stage of the write path loads only behind a write, and the last only for its own row.
  logic write_clk, write_delay_clk, north_write_clk, south_write_clk;

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wr_en),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  clock_gate u_write_delay_gate (
    .clk     (clk),
    .enable  (wb1_en_q),
    .scan_en (scan_en),
    .gclk    (write_delay_clk)
  );

  clock_gate u_north_write_gate (
    .clk     (clk),
    .enable  (wb2_en_q & ~wb2_addr_q[8]),
    .scan_en (scan_en),
    .gclk    (north_write_clk)
  );

  clock_gate u_south_write_gate (
    .clk     (clk),
    .enable  (wb2_en_q & wb2_addr_q[8]),
    .scan_en (scan_en),
    .gclk    (south_write_clk)
  );

  always_ff @(posedge write_clk) begin
    wb1_addr_q <= wr_addr;
    wb1_data_q <= wr_data;
  end

  always_ff @(posedge write_delay_clk) begin
    wb2_addr_q <= wb1_addr_q;
    wb2_data_q <= wb1_data_q;
  end

  always_ff @(posedge north_write_clk) begin
    north_pad_addr_q <= wb2_addr_q[7:0];
    north_pad_data_q <= wb2_data_q;
  end

  always_ff @(posedge south_write_clk) begin
    south_channel_addr_q <= wb2_addr_q[7:0];
    south_channel_data_q <= wb2_data_q;
  end

  // MACROS
  logic [31:0] north_dout, south_dout;

  sram_256x32 u_sram_north (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (north_pad_en_q),
    .wr_addr (north_pad_addr_q),
    .wr_data (north_pad_data_q),
    .rd_en   (north_read),
    .rd_addr (rd_addr_q[7:0]),
    .rd_data (north_dout)
  );

  sram_256x32 u_sram_south (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (south_channel_en_q),
    .wr_addr (south_channel_addr_q),
    .wr_data (south_channel_data_q),
    .rd_en   (south_read),
    .rd_addr (rd_addr_q[7:0]),
    .rd_data (south_dout)
  );

  // CAPTURE AND TRANSPORT
  logic        macro_valid_q, capture_valid_q, transport_valid_q;
  logic        macro_row_q, capture_row_q, transport_row_q;
  logic [31:0] north_capture_q, south_capture_q;
  logic [31:0] north_transport_q, south_transport_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid_q     <= 1'b0;
      capture_valid_q   <= 1'b0;
      transport_valid_q <= 1'b0;
    end else begin
      macro_valid_q     <= rd_en_q;
      capture_valid_q   <= macro_valid_q;
      transport_valid_q <= capture_valid_q;
    end
  end

  // The macro output changes only after a read, so the data flops run without enables.
  always_ff @(posedge clk) begin
    macro_row_q     <= rd_addr_q[8];
    capture_row_q   <= macro_row_q;
    transport_row_q <= capture_row_q;
  end

  // READ STAGE CLOCKS
  // Only the row that was read is captured and carried.
  logic north_capture_clk, south_capture_clk, north_transport_clk, south_transport_clk;

  clock_gate u_north_capture_gate (
    .clk     (clk),
    .enable  (macro_valid_q & ~macro_row_q),
    .scan_en (scan_en),
    .gclk    (north_capture_clk)
  );

  clock_gate u_south_capture_gate (
    .clk     (clk),
    .enable  (macro_valid_q & macro_row_q),
    .scan_en (scan_en),
    .gclk    (south_capture_clk)
  );

  clock_gate u_north_transport_gate (
    .clk     (clk),
    .enable  (capture_valid_q & ~capture_row_q),
    .scan_en (scan_en),
    .gclk    (north_transport_clk)
  );

  clock_gate u_south_transport_gate (
    .clk     (clk),
    .enable  (capture_valid_q & capture_row_q),
    .scan_en (scan_en),
    .gclk    (south_transport_clk)
  );

  always_ff @(posedge north_capture_clk)   north_capture_q   <= north_dout;
  always_ff @(posedge south_capture_clk)   south_capture_q   <= south_dout;
  always_ff @(posedge north_transport_clk) north_transport_q <= north_capture_q;
  always_ff @(posedge south_transport_clk) south_transport_q <= south_capture_q;

  // BANK SELECT
  assign rd_valid = transport_valid_q;
  assign rd_data  = transport_row_q ? south_transport_q : north_transport_q;

`ifndef SYNTHESIS
  // ASSERTIONS

  // Both ports sampling one word at one edge leave the read undefined.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      north_collision: assert (!(north_read && north_pad_en_q && rd_addr_q[7:0] == north_pad_addr_q))
        else $error("operand_bank %m: north word %0d read at its write edge", rd_addr_q[7:0]);
      south_collision: assert (!(south_read && south_channel_en_q && rd_addr_q[7:0] == south_channel_addr_q))
        else $error("operand_bank %m: south word %0d read at its write edge", rd_addr_q[7:0]);
    end
  end

  // Shadow of every read: the word the macro drove after edge e+1 is on rd_data before edge e+4.
  logic [READ_CYCLES:1] check_en_q;
  logic [READ_CYCLES:1] check_row_q;
  logic [31:0]          check_word_q [READ_CYCLES-1:READ_CYCLES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) check_en_q <= '0;
    else        check_en_q <= {check_en_q[READ_CYCLES-1:1], rd_en};
  end

  always_ff @(posedge clk) begin
    check_row_q                 <= {check_row_q[READ_CYCLES-1:1], rd_addr[8]};
    check_word_q[READ_CYCLES-1] <= check_row_q[2] ? south_dout : north_dout;
    check_word_q[READ_CYCLES]   <= check_word_q[READ_CYCLES-1];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_latency: assert (rd_valid == check_en_q[READ_CYCLES])
        else $error("operand_bank %m: rd_valid does not follow rd_en by %0d cycles", READ_CYCLES);
      if (check_en_q[READ_CYCLES]) begin
        read_data: assert (rd_data === check_word_q[READ_CYCLES])
          else $error("operand_bank %m: %s read not delivered after %0d cycles",
                      check_row_q[READ_CYCLES] ? "south" : "north", READ_CYCLES);
      end
    end
  end
`endif

endmodule
