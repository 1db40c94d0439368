// APB reset under a held COMMIT: presetn alone falls while a commit is pending, the core is about to
// apply it and a COMMIT write is held on the bus (design review R47, releases 1.0 to 1.2.1).
// From the interface note (APB registers, Configuration commit, STATUS, Resets) and the crossing
// note (APB reset): no transfer starts while the APB side is in reset, the snapshot has no reset and
// nothing but a taken commit changes it, and a core that copies it while presetn is low copies the
// complete snapshot of the last commit.
// Define RELEASE_12_PORTS to run it on release 1.2's RTL, whose modules have no core_idle ports.
module apb_reset_tb;
  import dulcimer_pkg::*;

  // verilator lint_off ZERODLY

  localparam int RESET_CYCLES   = 8;  // pclk cycles with presetn low
  localparam int RELEASE_BEFORE = 2;  // the bus is released this many pclk cycles before presetn rises
  localparam int AFTER_CYCLES   = 24; // pclk cycles watched after the reset

  // CLOCKS AND RESETS
  // pclk 25 MHz and clk 80 MHz, asynchronous: each starts at a phase drawn from the seed.
  logic clk, pclk;
  logic rst_n_pin, presetn_pin;
  logic rst_n, presetn;
  logic test_mode, scan_en;
  real  clk_phase, pclk_phase;

  initial begin
    clk = 1'b0;
    #(clk_phase);
    forever #6.25 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(pclk_phase);
    forever #20 pclk = ~pclk;
  end

  // As in dulcimer_imm: the blocks see the synchronized resets.
  reset_sync u_core_reset (.clk(clk), .rst_n_i(rst_n_pin), .test_mode, .rst_n_o(rst_n));
  reset_sync u_apb_reset (.clk(pclk), .rst_n_i(presetn_pin), .test_mode, .rst_n_o(presetn));

  // DUT
  logic         psel, penable, pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata, prdata;
  logic         pready, pslverr;
  core_config_t working;
  logic         commit, commit_track, commit_allowed;
  logic         pending, core_reset, core_ready, core_idle;
  logic [7:0]   generation;
  core_config_t cfg;
  logic         cfg_request, cfg_apply, cfg_ready;
  logic         core_idle_core;
  logic         track_cmd_valid;
  track_cmd_t   track_cmd;

  apb_registers u_apb_registers (
    .pclk, .presetn, .psel, .penable, .pwrite, .paddr, .pwdata, .prdata, .pready, .pslverr,
`ifndef RELEASE_12_PORTS
    .scan_en,
`endif
    .working_o        (working),
    .commit_o         (commit),
    .commit_track_o   (commit_track),
    .commit_allowed_i (commit_allowed),
    .pending_i        (pending),
    .core_reset_i     (core_reset),
    .core_ready_i     (core_ready),
`ifndef RELEASE_12_PORTS
    .core_idle_i      (core_idle),
`endif
    .generation_i     (generation)
  );

  config_crossing u_config_crossing (
    .test_mode, .scan_en, .pclk, .presetn,
    .working_i         (working),
    .commit_i          (commit),
    .commit_track_i    (commit_track),
    .commit_allowed_o  (commit_allowed),
    .pending_o         (pending),
    .core_reset_o      (core_reset),
    .core_ready_o      (core_ready),
`ifndef RELEASE_12_PORTS
    .core_idle_o       (core_idle),
`endif
    .generation_o      (generation),
    .clk, .rst_n,
    .cfg_o             (cfg),
    .cfg_request_o     (cfg_request),
    .cfg_apply_i       (cfg_apply),
    .cfg_ready_o       (cfg_ready),
`ifndef RELEASE_12_PORTS
    .core_idle_i       (core_idle_core),
`endif
    .track_cmd_valid_o (track_cmd_valid),
    .track_cmd_o       (track_cmd)
  );

  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $error("%s", message);
  endtask

  // MONITORS
  logic         armed;            // the first resets are over
  logic         watch_snapshot;   // configuration A has been committed
  logic         watch_cfg;        // configuration A has been applied
  core_config_t expected_a;       // snapshot of configuration A as the commit must take it
  int           commits_seen;
  int           commits_in_apb_reset;
  int           snapshot_changes;
  int           applies;
  int           applies_in_apb_reset;
  int           apb_reset_edges;

  // No commit_o while the synchronized APB reset is asserted, at either pclk edge.
  always @(posedge pclk or negedge pclk) begin
    if (armed && presetn !== 1'b1 && commit !== 1'b0) begin
      commits_in_apb_reset++;
      fail($sformatf("commit_o %b while the APB side is in reset (%s pclk edge)", commit, pclk ? "rising" : "falling"));
    end
  end

  always @(posedge pclk) begin
    if (armed && presetn === 1'b1 && commit === 1'b1) commits_seen++;
    if (armed && presetn !== 1'b1) apb_reset_edges++;
  end

  // pready stays low during the APB reset.
  always @(negedge pclk) begin
    if (armed && presetn !== 1'b1 && pready !== 1'b0) fail("pready high while the APB side is in reset");
  end

  // The snapshot never leaves configuration A once A is committed.
  always @(u_config_crossing.snapshot_q) begin
    if (watch_snapshot && u_config_crossing.snapshot_q !== expected_a) begin
      snapshot_changes++;
      fail($sformatf("snapshot changed away from configuration A at %.1f ns (presetn %b): generation %0d, q_cv %h, r_range %h",
                     $realtime, presetn, u_config_crossing.snapshot_q.generation,
                     u_config_crossing.snapshot_q.q_cv, u_config_crossing.snapshot_q.r_range));
    end
  end

  // Applies seen on the core side.
  always @(posedge clk) begin
    if (armed && rst_n && cfg_apply === 1'b1 && cfg_request === 1'b1) begin
      applies++;
      if (presetn !== 1'b1) applies_in_apb_reset++;
    end
  end

  // Once A is applied, the core configuration is A between clk edges, and no track command fires.
  always @(negedge clk) begin
    if (watch_cfg && cfg !== expected_a)
      fail($sformatf("core configuration differs from configuration A: generation %0d (expected %0d), q_cv %h (expected %h), r_range %h (expected %h)",
                     cfg.generation, expected_a.generation, cfg.q_cv, expected_a.q_cv, cfg.r_range, expected_a.r_range));
    if (armed && track_cmd_valid !== 1'b0) fail("track command pulse without a track command commit");
  end

  // APB MASTER
  // Signals change at the falling edge of pclk, and the response is read there too.
  int wait_states;

  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    @(negedge pclk);
    penable     = 1'b1;
    wait_states = 0;
    while (pready !== 1'b1 && wait_states < 20) begin
      @(negedge pclk);
      wait_states++;
    end
    if (pready !== 1'b1) fail($sformatf("transfer to %h never ended", addr));
    read_data = prdata;
    error     = pslverr;
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_transfer(1'b1, addr, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, addr, '0, data, error);
    if (error !== 1'b0) fail($sformatf("read of %h refused", addr));
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic error;
    apb_write(addr, data, error);
    if (error !== 1'b0) fail($sformatf("write of %h refused", addr));
  endtask

  // CORE
  // Holds cfg_apply low until the request is seen on clk, then raises it until one apply is taken.
  task automatic wait_request(input int limit);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (cfg_request !== 1'b1 && waited < limit);
    if (cfg_request !== 1'b1) fail("cfg_request never rose on the core side");
  endtask

  task automatic apply_once();
    int applies_before;
    applies_before = applies;
    @(negedge clk);
    cfg_apply = 1'b1;
    @(posedge clk);
    @(negedge clk);
    cfg_apply = 1'b0;
    if (applies != applies_before + 1) fail("the core's apply was not taken");
  endtask

  task automatic wait_idle_handshake();
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      waited++;
    end while ((status[0] || commit_allowed !== 1'b1) && waited < 50);
    if (status[0] || commit_allowed !== 1'b1) fail("handshake never returned to idle");
  endtask

  // CONFIGURATION A
  // FP32 registers set away from their reset values.
  localparam int A_COUNT = 6;
  logic [11:0] a_addr  [A_COUNT] = '{ADDR_SCAN_INTERVAL, ADDR_TPM, ADDR_Q_CV, ADDR_R_RANGE, ADDR_GATE_CV, ADDR_INIT_POS_VAR};
  logic [31:0] a_value [A_COUNT] = '{32'h3DCC_CCCD,      32'h3F73_3333, 32'h3F80_0000, 32'h4040_0000, 32'h4110_0000, 32'h4348_0000};
  //                                 0.1 s               0.95           1.0            3.0            9.0            200.0

  core_config_t model;
  logic [31:0]  status, value;
  logic         error;
  int           commits_before;
  real          reset_start;

  initial begin
    int seed;
    errors = 0;
    armed = 1'b0;
    watch_snapshot = 1'b0;
    watch_cfg = 1'b0;
    commits_seen = 0;
    commits_in_apb_reset = 0;
    snapshot_changes = 0;
    applies = 0;
    applies_in_apb_reset = 0;
    apb_reset_edges = 0;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    clk_phase  = real'($urandom_range(0, 12499)) / 1000.0;
    pclk_phase = real'($urandom_range(0, 39999)) / 1000.0;
    $display("clock phases: clk %.3f ns, pclk %.3f ns", clk_phase, pclk_phase);

    test_mode      = 1'b0;
    scan_en        = 1'b0;
    core_idle_core = 1'b1;
    cfg_apply      = 1'b0;
    psel           = 1'b0;
    penable        = 1'b0;
    pwrite         = 1'b0;
    paddr          = '0;
    pwdata         = '0;
    rst_n_pin      = 1'b1;
    presetn_pin    = 1'b1;
    #100;
    rst_n_pin      = 1'b0;
    presetn_pin    = 1'b0;
    #100;
    rst_n_pin      = 1'b1;
    presetn_pin    = 1'b1;
    repeat (4) @(negedge pclk);
    armed = 1'b1;

    // A FIRST COMMIT, APPLIED, so that A has generation 2 and the core is ready.
    write_ok(ADDR_Q_CT, 32'h3F00_0000);
    write_ok(ADDR_COMMIT, 32'h1);
    wait_request(100);
    apply_once();
    wait_idle_handshake();
    if (commits_seen != 1) fail($sformatf("first commit: %0d commit pulses", commits_seen));

    // PROGRAM AND COMMIT A: pending, not applied.
    for (int i = 0; i < A_COUNT; i++) write_ok(a_addr[i], a_value[i]);
    for (int i = 0; i < A_COUNT; i++) begin
      apb_read(a_addr[i], value);
      if (value !== a_value[i]) fail($sformatf("working register %h reads %h, written %h", a_addr[i], value, a_value[i]));
    end
    model = working;
    if (model.q_cv === CONFIG_RESET.q_cv || model.r_range === CONFIG_RESET.r_range || model.gate_cv === CONFIG_RESET.gate_cv
        || model.scan_interval === CONFIG_RESET.scan_interval || model.tpm[0][0] === CONFIG_RESET.tpm[0][0]
        || model.init_pos_var === CONFIG_RESET.init_pos_var)
      fail("configuration A does not differ from the reset values");
    expected_a = model;
    expected_a.generation = 8'd2;
    expected_a.track_cmd_valid = 1'b0;
    write_ok(ADDR_COMMIT, 32'h1);
    watch_snapshot = 1'b1;
    if (commits_seen != 2) fail("commit of A not taken");
    if (u_config_crossing.snapshot_q !== expected_a) fail("snapshot after the commit of A is not A");
    apb_read(ADDR_STATUS, status);
    if (status[0] !== 1'b1 || status[15:8] !== 8'd2) fail($sformatf("STATUS %h after the commit of A, expected pending and generation 2", status));

    // THE CORE REACHES THE POINT OF APPLYING A: the request is seen on clk, cfg_apply still low.
    wait_request(100);
    $display("A pending and requested on the core side at %.1f ns", $realtime);

    // A COMMIT WRITE ON THE BUS, HELD.
    commits_before = commits_seen;
    @(negedge pclk);
    psel = 1'b1; penable = 1'b0; pwrite = 1'b1; paddr = ADDR_COMMIT; pwdata = 32'h1;
    @(negedge pclk);
    penable = 1'b1;
    @(negedge pclk);
    if (commits_seen != commits_before) fail("COMMIT held while A is pending was taken");

    // PRESETN ALONE, one ns before a pclk edge; the core raises cfg_apply at once and applies A.
    #19;
    reset_start = $realtime;
    presetn_pin = 1'b0;
    fork
      begin
        @(negedge clk);
        cfg_apply = 1'b1;
        @(posedge clk);
        @(negedge clk);
        cfg_apply = 1'b0;
        if (applies != 2) fail($sformatf("A was not applied (%0d applies in all)", applies));
        else watch_cfg = 1'b1;
        if (cfg !== expected_a) fail("core configuration after the apply is not A");
      end
      begin
        repeat (RESET_CYCLES - RELEASE_BEFORE) @(negedge pclk);
        psel = 1'b0; penable = 1'b0; pwrite = 1'b0; paddr = '0; pwdata = '0;
        repeat (RELEASE_BEFORE) @(negedge pclk);
        presetn_pin = 1'b1;
      end
    join
    if (rst_n !== 1'b1) fail("core reset moved");
    $display("presetn low for %0d pclk cycles from %.1f ns, bus released %0d cycles before its end",
             RESET_CYCLES, reset_start, RELEASE_BEFORE);

    // AFTER THE RESET
    repeat (4) @(negedge pclk);
    apb_read(ADDR_STATUS, status);
    if (status[0] !== 1'b0 || status[1] !== 1'b0 || status[2] !== 1'b1 || status[15:8] !== 8'd0)
      fail($sformatf("STATUS %h after the APB reset, expected not pending, core ready, generation 0", status));
    apb_read(ADDR_Q_CV, value);
    if (value !== CONFIG_RESET.q_cv) fail("Q_CV not at its reset value after the APB reset");
    repeat (AFTER_CYCLES) @(negedge pclk);
    if (u_config_crossing.snapshot_q !== expected_a) fail("snapshot is not A at the end");
    if (cfg !== expected_a) fail("core configuration is not A at the end");
    if (applies != 2) fail($sformatf("%0d applies, expected 2", applies));
    if (commits_seen != 2) fail($sformatf("%0d commits taken out of reset, expected 2", commits_seen));

    $display("APB reset: %0d pclk edges in reset, %0d commit_o samples in reset, %0d snapshot updates away from A",
             apb_reset_edges, commits_in_apb_reset, snapshot_changes);
    $display("core: %0d applies, %0d while the APB side was in reset, configuration generation %0d q_cv %h",
             applies, applies_in_apb_reset, cfg.generation, cfg.q_cv);
    if (errors == 0) $display("BENCH PASS");
    else $error("apb_reset_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $error("apb_reset_tb: timeout");
    $finish;
  end

endmodule
