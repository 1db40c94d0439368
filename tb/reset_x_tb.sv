module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHECK_CYCLES = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic detection_valid = 1'b0;
  logic [127:0] detection_data = '0;
  logic detection_ready;
  logic track_valid;
  logic [127:0] track_data;
  logic track_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  int errors = 0;
  bit released = 1'b0;

  dulcimer_imm dut (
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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #6.25 clk = ~clk;

  initial begin
    #7.3;
    forever #20.0 pclk = ~pclk;
  end

  task automatic check(string domain);
    if ($isunknown({detection_ready, track_valid, apb_pready, apb_pslverr, scan_out})) begin
      errors++;
      $error("%s edge at %0t: detection_ready %b track_valid %b apb_pready %b apb_pslverr %b scan_out %b",
             domain, $realtime, detection_ready, track_valid, apb_pready, apb_pslverr, scan_out);
    end
  endtask

  always @(posedge clk) if (released) check("clk");
  always @(posedge pclk) if (released) check("pclk");

  initial begin
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;
    check("release");
    repeat (CHECK_CYCLES) @(posedge pclk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d unknown samples)", errors);
    $finish;
  end

endmodule
