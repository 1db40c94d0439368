// Smoke bench of the core: a track command, updates of several kinds and the record structure.
module core_smoke_tb;
  import isa_pkg::*;
  import schedule_pkg::*;

  // The stimulus drives the DUT with non-blocking assignments from tasks, as a clocked driver would.
  // verilator lint_off INITIALDLY

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #6.25 clk = ~clk;
  always #20 pclk = ~pclk;

  // DUT
  logic         detection_valid = 1'b0;
  logic [127:0] detection_data = '0;
  logic         detection_ready;
  logic         track_valid;
  logic [127:0] track_data;
  logic         track_ready = 1'b1;
  logic         apb_psel = 1'b0, apb_penable = 1'b0, apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready, apb_pslverr;
  logic [7:0]   scan_out;

  dulcimer_imm u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .detection_valid (detection_valid),
    .detection_data  (detection_data),
    .detection_ready (detection_ready),
    .track_valid     (track_valid),
    .track_data      (track_data),
    .track_ready     (track_ready),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // PROGRAM LENGTH
  function automatic int program_slots();
    int slots = 0;
    for (int kernel = 0; kernel < KERNELS; kernel++)
      slots += int'(PROGRAM[kernel].outer) * int'(PROGRAM[kernel].middle) * int'(PROGRAM[kernel].inner)
             + int'(PROGRAM[kernel].pad);
    return slots;
  endfunction

  // CYCLE COUNTER AND MONITORS
  int cycle = 0;
  int take_cycle = 0;
  int first_beat_cycle = -1;
  int errors = 0;
  logic [127:0] beats [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (detection_valid && detection_ready) take_cycle <= cycle;
    if (track_valid && first_beat_cycle < 0) first_beat_cycle <= cycle - 1;
    if (track_valid && track_ready) beats.push_back(track_data);
  end

  // APB
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_pwrite  <= 1'b1;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (!apb_pready);
    if (apb_pslverr) begin
      $error("APB write of 0x%03h refused", address);
      errors++;
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (!apb_pready);
    data = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Commits and waits until the core has applied the configuration.
  task automatic commit(input logic with_command);
    logic [31:0] status;
    apb_write(12'h008, {30'd0, with_command, 1'b1});
    do apb_read(12'h004, status); while (status[0] || !status[2]);
    repeat (200) @(posedge clk);
  endtask

  // RECORDS
  localparam logic [31:0] X  = 32'h4120_0000;   // 10.0
  localparam logic [31:0] Y  = 32'h41A0_0000;   // 20.0
  localparam logic [31:0] VX = 32'h3FC0_0000;   // 1.5
  localparam logic [31:0] VY = 32'hC000_0000;   // -2.0

  // Scales a normal number by 2**steps.
  function automatic logic [31:0] times(input logic [31:0] value, input int steps);
    return {value[31], 8'(int'(value[30:23]) + steps), value[22:0]};
  endfunction

  function automatic logic [31:0] field(input logic [127:0] record [3], input int index);
    return record[index / 4][32 * (index % 4) +: 32];
  endfunction

  function automatic void expect_word(input string name, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      $error("%s: 0x%08h, expected 0x%08h", name, seen, wanted);
      errors++;
    end
  endfunction

  // Offers one detection after the previous record has left, and checks the record's shape and timing.
  task automatic update(input logic [4:0] track, input logic [3:0] tag, input logic coast,
                        input logic [31:0] range, input logic uninitialised, input logic [7:0] generation,
                        output logic [127:0] record [3]);
    int expected_cycles;
    logic [31:0] status;
    beats.delete();
    first_beat_cycle = -1;
    @(posedge clk);
    detection_valid <= 1'b1;
    detection_data  <= {22'd0, tag, coast, track, 32'h4120_0000, 32'h3F00_0000, range};
    do @(posedge clk); while (!(detection_valid && detection_ready));
    detection_valid <= 1'b0;
    fork
      wait (beats.size() == 3);
      begin
        repeat (20000) @(posedge clk);
        $error("record of track %0d missing", track);
        errors++;
      end
    join_any
    disable fork;
    repeat (4) @(posedge clk);
    if (beats.size() != 3) begin
      $error("track %0d: %0d beats instead of 3", track, beats.size());
      errors++;
      return;
    end
    for (int beat = 0; beat < 3; beat++) record[beat] = beats[beat];
    $display("RECORD %032h %032h %032h", record[0], record[1], record[2]);

    expected_cycles = uninitialised ? 3 : program_slots() + 26;
    if (first_beat_cycle - take_cycle != expected_cycles) begin
      $error("track %0d: first beat after %0d cycles, expected %0d", track, first_beat_cycle - take_cycle,
             expected_cycles);
      errors++;
    end
    $display("FIGURE update_cycles track %0d %0d", track, first_beat_cycle - take_cycle);

    status = record[1][127:96];
    expect_word("status track", {27'd0, status[4:0]}, {27'd0, track});
    expect_word("status uninitialised", {31'd0, status[5]}, {31'd0, uninitialised});
    expect_word("status generation", {24'd0, status[23:16]}, {24'd0, generation});
    expect_word("status scan tag", {28'd0, status[27:24]}, {28'd0, tag});
    expect_word("status reserved", {26'd0, status[31:28], status[15:14]}, '0);
    if (uninitialised) begin
      expect_word("uninitialised status", status, {4'd0, tag, generation, 10'd0, 1'b1, track});
      for (int index = 0; index < 12; index++)
        if (index != 7) expect_word($sformatf("uninitialised field %0d", index), field(record, index), '0);
    end
  endtask

  // Checks the fields that the smoke program sets.
  task automatic check_smoke(input logic [127:0] record [3], input logic gated);
    logic [31:0] status;
    status = record[1][127:96];
    expect_word("field 0", field(record, 0), times(X, 1));
    expect_word("field 1", field(record, 1), times(Y, 1));
    expect_word("field 2", field(record, 2), times(VX, 1));
    expect_word("field 3", field(record, 3), times(VY, 1));
    if (field(record, 4)[30:23] == 8'h00 || field(record, 4)[30:23] == 8'hFF) begin
      $error("field 4: seed 0x%08h is not a normal number", field(record, 4));
      errors++;
    end
    expect_word("field 5", field(record, 5), times(Y, 1));
    expect_word("field 6", field(record, 6), VY);
    expect_word("field 8", field(record, 8), times(X, 2));
    expect_word("field 9", field(record, 9), gated ? times(X, 1) : 32'h0);
    expect_word("field 10", field(record, 10), gated ? 32'h0 : 32'h4110_0000);
    expect_word("field 11", field(record, 11), times(X, 1));
    expect_word("gated_in", {29'd0, status[10:8]}, {31'd0, gated});
    expect_word("coasted", {31'd0, status[6]}, {31'd0, !gated});
  endtask

  // STIMULUS
  logic [127:0] record [3];
  logic [31:0]  word;

  initial begin
    repeat (5) @(posedge pclk);
    presetn <= 1'b1;
    rst_n   <= 1'b1;
    repeat (5) @(posedge pclk);

    apb_read(12'h000, word);
    expect_word("ID", word, 32'h494D_4D02);

    // initialise track 3
    apb_write(12'h0A4, X);
    apb_write(12'h0A8, Y);
    apb_write(12'h0AC, VX);
    apb_write(12'h0B0, VY);
    apb_write(12'h0C4, 32'd2);
    apb_write(12'h0A0, 32'd3);
    commit(1'b1);

    update(5'd5, 4'd3, 1'b0, 32'h42C8_0000, 1'b1, 8'd1, record);
    update(5'd3, 4'd3, 1'b0, 32'h42C8_0000, 1'b0, 8'd1, record);
`ifdef SMOKE_PROGRAM
    check_smoke(record, 1'b1);
`endif
    update(5'd3, 4'd4, 1'b1, 32'h42C8_0000, 1'b0, 8'd1, record);
`ifdef SMOKE_PROGRAM
    check_smoke(record, 1'b0);
`endif
    expect_word("coast bad_measurement", {31'd0, record[1][103]}, 32'd0);

    update(5'd3, 4'd5, 1'b0, 32'h7FC0_0000, 1'b0, 8'd1, record);
    expect_word("NaN bad_measurement", {31'd0, record[1][103]}, 32'd1);
    expect_word("NaN coasted", {31'd0, record[1][102]}, 32'd1);
    expect_word("NaN gated_in", {29'd0, record[1][106:104]}, 32'd0);

    // release track 3
    apb_write(12'h0A0, 32'h0000_0103);
    commit(1'b1);
    update(5'd3, 4'd6, 1'b0, 32'h42C8_0000, 1'b1, 8'd2, record);

    $display("FIGURE program_slots %0d", program_slots());
    if (errors == 0) $display("PASS core_smoke_tb");
    else $error("FAIL core_smoke_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $error("FAIL core_smoke_tb: timeout");
    $finish;
  end

endmodule
