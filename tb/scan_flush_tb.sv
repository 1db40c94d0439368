module scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MARKER_BITS = 16;
  localparam int REPORT_LIMIT = 8;                 // mismatches printed per chain
  localparam realtime HALF_PERIOD = 25ns;          // 20 MHz shift on both clocks
  localparam realtime PCLK_OFFSET = 10ns;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic detection_valid = 1'b0;
  logic [127:0] detection_data = '0;
  logic detection_ready;
  logic track_valid;
  logic [127:0] track_data;
  logic track_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  // CLOCKS
  always #HALF_PERIOD clk = ~clk;

  initial begin
    #PCLK_OFFSET;
    forever #HALF_PERIOD pclk = ~pclk;
  end

  // CHAIN LIST
  int length [CHAINS];
  bit on_pclk [CHAINS];
  int measured [CHAINS];
  int errors [CHAINS];

  task automatic read_chains(string path);
    int file;
    int chain;
    int chain_length;
    string clock;
    bit seen [CHAINS];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the chain list %s", path);
    while ($fscanf(file, "%d %s %d", chain, clock, chain_length) == 3) begin
      if (chain < 0 || chain >= CHAINS || seen[chain]) $fatal(1, "bad or repeated chain %0d in %s", chain, path);
      if (clock != "clk" && clock != "pclk") $fatal(1, "chain %0d is on an unknown clock %s", chain, clock);
      if (chain_length < 1) $fatal(1, "chain %0d has length %0d", chain, chain_length);
      seen[chain] = 1'b1;
      length[chain] = chain_length;
      on_pclk[chain] = (clock == "pclk");
    end
    $fclose(file);
    foreach (seen[chain]) if (!seen[chain]) $fatal(1, "chain %0d is missing from %s", chain, path);
  endtask

  // PATTERN
  // A marker of 1110 1ccc 0000 0101 (c the chain) and then 0011 repeated. The marker matches no
  // other 16-bit window of any chain's stream, so only the exact length and the right chain pass.
  function automatic logic [MARKER_BITS-1:0] marker(int chain);
    return 16'he805 | (MARKER_BITS'(chain) << 8);
  endfunction

  function automatic logic stream_bit(int chain, int position);
    logic [MARKER_BITS-1:0] head;
    head = marker(chain);
    if (position < MARKER_BITS) return head[MARKER_BITS - 1 - position];
    return ((position - MARKER_BITS) % 4) >= 2;
  endfunction

  task automatic wait_shift_edge(int chain);
    if (on_pclk[chain]) @(negedge pclk);
    else @(negedge clk);
  endtask

  // FLUSH
  // Bit k goes in before rising edge k+1 and must leave scan_out after rising edge k+length. The
  // stream is the marker plus one chain length of pattern, so every flop holds pattern at the end.
  // The old chain contents can hold the marker by chance, so its last appearance gives the length.
  task automatic flush(int chain);
    int bits;
    logic observed;
    logic expected;
    logic [MARKER_BITS-1:0] window;
    bits = MARKER_BITS + length[chain];
    window = '0;
    measured[chain] = -1;
    scan_in[chain] <= stream_bit(chain, 0);
    for (int shift = 1; shift < length[chain] + bits; shift++) begin
      wait_shift_edge(chain);
      observed = scan_out[chain];
      window = {window[MARKER_BITS-2:0], observed};
      if (window === marker(chain)) measured[chain] = shift - MARKER_BITS + 1;
      if (shift >= length[chain]) begin
        expected = stream_bit(chain, shift - length[chain]);
        if (observed !== expected) begin
          if (errors[chain] < REPORT_LIMIT)
            $display("MISMATCH chain %0d shift %0d: scan_out %b, expected %b (stream bit %0d)",
                     chain, shift, observed, expected, shift - length[chain]);
          errors[chain]++;
        end
      end
      scan_in[chain] <= (shift < bits) ? stream_bit(chain, shift) : 1'b0;
    end
  endtask

  initial begin
    string path;
    int failed;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    read_chains(path);

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        flush(index);
      join_none
    end
    wait fork;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock;
      clock = on_pclk[chain] ? "pclk" : "clk";
      $display("chain %0d %s length %0d, marker out after %0d shifts, %0d of %0d bits wrong",
               chain, clock, length[chain], measured[chain], errors[chain], MARKER_BITS + length[chain]);
      if (errors[chain] != 0 || measured[chain] != length[chain]) failed++;
    end
    if (failed != 0) $fatal(1, "BENCH FAIL: %0d of %0d chains", failed, CHAINS);
    $display("BENCH PASS");
    $finish;
  end

endmodule
