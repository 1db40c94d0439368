// Configuration crossing testbench: commits, refusals and each reset alone in mid-handshake.
module crossing_tb;
  import dulcimer_pkg::*;

  // Delays drawn at run time are intended here.
  // verilator lint_off ZERODLY

  localparam int ROUNDS = 200;

  // CLOCKS AND RESETS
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

  reset_sync u_core_reset (.clk(clk), .rst_n_i(rst_n_pin), .test_mode, .rst_n_o(rst_n));
  reset_sync u_apb_reset (.clk(pclk), .rst_n_i(presetn_pin), .test_mode, .rst_n_o(presetn));

  // DUT
  logic         psel, penable, pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata, prdata;
  logic         pready, pslverr;
  core_config_t working;
  logic         commit, commit_track, commit_allowed;
  logic         pending, core_reset, core_ready, core_idle_seen;
  logic         core_idle = 1'b0;
  logic [7:0]   generation;
  core_config_t cfg;
  logic         cfg_request, cfg_apply, cfg_ready;
  logic         track_cmd_valid;
  track_cmd_t   track_cmd;

  apb_registers u_registers (
    .pclk, .presetn, .scan_en, .psel, .penable, .pwrite, .paddr, .pwdata, .prdata, .pready, .pslverr,
    .working_o        (working),
    .commit_o         (commit),
    .commit_track_o   (commit_track),
    .commit_allowed_i (commit_allowed),
    .pending_i        (pending),
    .core_reset_i     (core_reset),
    .core_ready_i     (core_ready),
    .core_idle_i      (core_idle_seen),
    .generation_i     (generation)
  );

  config_crossing u_crossing (
    .test_mode, .scan_en, .pclk, .presetn,
    .working_i         (working),
    .commit_i          (commit),
    .commit_track_i    (commit_track),
    .commit_allowed_o  (commit_allowed),
    .pending_o         (pending),
    .core_reset_o      (core_reset),
    .core_ready_o      (core_ready),
    .core_idle_o       (core_idle_seen),
    .generation_o      (generation),
    .clk, .rst_n,
    .cfg_o             (cfg),
    .cfg_request_o     (cfg_request),
    .cfg_apply_i       (cfg_apply),
    .cfg_ready_o       (cfg_ready),
    .core_idle_i       (core_idle),
    .track_cmd_valid_o (track_cmd_valid),
    .track_cmd_o       (track_cmd)
  );

  int errors;
  int commits_accepted, commits_applied, commits_dropped, commits_refused;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // MODEL OF THE APB SIDE
  // Working registers as written, the generation, and the last snapshot taken by a commit.
  core_config_t model_working;
  logic [7:0]   model_generation;
  core_config_t candidate;
  logic         candidate_open;     // accepted, neither applied nor dropped yet
  logic         candidate_orphan;   // open across an APB reset, so the core may or may not take it
  int           commits_lost;
  int           applies_in_apb_reset;

  always @(negedge presetn_pin) begin
    model_working    = CONFIG_RESET;
    model_generation = 8'd0;
    if (candidate_open) candidate_orphan = 1'b1;
  end

  always @(posedge pclk) begin
    if (presetn && commit) begin
      if (candidate_open && !candidate_orphan) fail("commit accepted while the previous one is open");
      if (candidate_open) commits_lost++;
      candidate_orphan          = 1'b0;
      model_generation          = model_generation + 8'd1;
      candidate                 = model_working;
      candidate.generation      = model_generation;
      candidate.track_cmd_valid = commit_track;
      candidate_open            = 1'b1;
      commits_accepted++;
    end
  end

  // A core reset drops a commit that the core has not applied yet.
  always @(negedge rst_n_pin) begin
    if (candidate_open) begin
      candidate_open   = 1'b0;
      candidate_orphan = 1'b0;
      commits_dropped++;
    end
  end

  // CORE
  // The core applies a waiting snapshot after a random number of cycles, as at a track boundary.
  int           apply_wait;
  logic         cfg_ready_expected;
  core_config_t expected_cfg;
  logic         expected_track_cmd;

  always @(negedge clk) begin
    cfg_apply = 1'b0;
    if (!rst_n || !cfg_request) begin
      apply_wait = $urandom_range(0, 12);
    end else if (apply_wait == 0) begin
      cfg_apply = 1'b1;
    end else begin
      apply_wait--;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_cfg       = CONFIG_RESET;
      expected_track_cmd = 1'b0;
    end else begin
      expected_track_cmd = 1'b0;
      if (cfg_apply && cfg_request) begin
        if (!candidate_open) begin
          fail($sformatf("applied a snapshot that is no open commit (generation %0d)", u_crossing.snapshot_q.generation));
        end else begin
          if (!presetn) applies_in_apb_reset++;
          expected_cfg       = candidate;
          expected_track_cmd = candidate.track_cmd_valid;
          candidate_open     = 1'b0;
          candidate_orphan   = 1'b0;
          commits_applied++;
        end
      end
    end
  end

  // Between edges the core configuration must equal the last applied commit, bit for bit.
  logic checking;

  always @(negedge clk) begin
    if (checking && rst_n_pin && rst_n) begin
      if (cfg !== expected_cfg)
        fail($sformatf("core configuration of generation %0d differs from the committed snapshot of generation %0d",
                       cfg.generation, expected_cfg.generation));
      if (track_cmd_valid !== expected_track_cmd)
        fail("track command pulse wrong");
      if (track_cmd_valid && track_cmd !== expected_cfg.track_cmd)
        fail("track command fields wrong");
      if (cfg_ready !== cfg_ready_expected)
        fail("cfg_ready wrong");
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)                          cfg_ready_expected <= 1'b0;
    else if (cfg_apply && cfg_request)   cfg_ready_expected <= 1'b1;
  end

  // CORE RESET SEEN ON PCLK
  int pclk_edges;
  int core_reset_start;
  int core_reset_latency_max;
  logic measuring;

  always @(posedge pclk) pclk_edges++;

  always @(negedge rst_n_pin) begin
    core_reset_start = pclk_edges;
    measuring        = 1'b1;
  end

  always @(negedge pclk) begin
    if (measuring && core_reset) begin
      measuring = 1'b0;
      if (pclk_edges - core_reset_start > core_reset_latency_max)
        core_reset_latency_max = pclk_edges - core_reset_start;
      if (pclk_edges - core_reset_start > 3)
        fail($sformatf("core reset seen after %0d pclk cycles", pclk_edges - core_reset_start));
    end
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
    while (!pready) begin
      @(negedge pclk);
      wait_states++;
    end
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
    if (error) fail($sformatf("read of %h refused", addr));
  endtask

  // Writes one working register and the model, by register index 0 to 32.
  task automatic write_register(input int index, input logic [31:0] value);
    logic error;
    logic [11:0] addr;
    case (index)
      0:  begin addr = ADDR_SCAN_INTERVAL;    model_working.scan_interval    = value; end
      1, 2, 3, 4, 5, 6, 7, 8, 9: begin
        addr = ADDR_TPM + 12'(4 * (index - 1));
        model_working.tpm[(index - 1) / 3][(index - 1) % 3] = value;
      end
      10: begin addr = ADDR_Q_CV;             model_working.q_cv             = value; end
      11: begin addr = ADDR_Q_CT;             model_working.q_ct             = value; end
      12: begin addr = ADDR_Q_TURN;           model_working.q_turn           = value; end
      13: begin addr = ADDR_Q_CA;             model_working.q_ca             = value; end
      14: begin addr = ADDR_R_RANGE;          model_working.r_range          = value; end
      15: begin addr = ADDR_R_AZIMUTH;        model_working.r_azimuth        = value; end
      16: begin addr = ADDR_R_RATE;           model_working.r_rate           = value; end
      17: begin addr = ADDR_GATE_CV;          model_working.gate_cv          = value; end
      18: begin addr = ADDR_GATE_CT;          model_working.gate_ct          = value; end
      19: begin addr = ADDR_GATE_CA;          model_working.gate_ca          = value; end
      20: begin addr = ADDR_PIVOT_MIN;        model_working.pivot_min        = value; end
      21: begin addr = ADDR_LIKELIHOOD_FLOOR; model_working.likelihood_floor = value; end
      22: begin addr = ADDR_MODE_FLOOR;       model_working.mode_floor       = value; end
      23: begin
        addr = ADDR_TRACK_CMD;
        model_working.track_cmd = '{release_track: value[8], track: value[4:0]};
      end
      24: begin addr = ADDR_INIT_X;           model_working.init_x           = value; end
      25: begin addr = ADDR_INIT_Y;           model_working.init_y           = value; end
      26: begin addr = ADDR_INIT_VX;          model_working.init_vx          = value; end
      27: begin addr = ADDR_INIT_VY;          model_working.init_vy          = value; end
      28: begin addr = ADDR_INIT_POS_VAR;     model_working.init_pos_var     = value; end
      29: begin addr = ADDR_INIT_VEL_VAR;     model_working.init_vel_var     = value; end
      30: begin addr = ADDR_INIT_TURN_VAR;    model_working.init_turn_var    = value; end
      31: begin addr = ADDR_INIT_ACC_VAR;     model_working.init_acc_var     = value; end
      default: begin addr = ADDR_INIT_TAG;    model_working.init_tag         = value[3:0]; end
    endcase
    apb_write(addr, value, error);
    if (error) fail($sformatf("write of %h refused", addr));
  endtask

  task automatic write_random_registers(input int count);
    repeat (count) write_register($urandom_range(0, 32), $urandom());
  endtask

  // Returns 1 when the commit was taken.
  task automatic try_commit(input logic with_track, output logic taken);
    logic error;
    apb_write(ADDR_COMMIT, {30'd0, with_track, 1'b1}, error);
    taken = !error;
    if (error) commits_refused++;
  endtask

  task automatic wait_not_pending(input int limit_ns);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      waited += 80;
    end while (status[STATUS_PENDING] && waited < limit_ns);
    if (status[STATUS_PENDING]) fail("pending never fell");
  endtask

  // Commits, waits for the core, and checks the status and generation on the way.
  task automatic commit_and_check(input logic with_track);
    logic taken;
    logic [31:0] status, generation_read;
    try_commit(with_track, taken);
    if (!taken) fail("commit refused while idle");
    apb_read(ADDR_STATUS, status);
    if (status[15:8] != model_generation) fail("STATUS generation wrong");
    wait_not_pending(4000);
    apb_read(ADDR_GENERATION, generation_read);
    if (generation_read != {24'd0, model_generation}) fail("GENERATION wrong");
    if (candidate_open) fail("commit still open after pending fell");
    repeat (3) @(negedge pclk);
    apb_read(ADDR_STATUS, status);
    if (!status[STATUS_CORE_READY]) fail("core_ready low after an applied commit");
  endtask

  // Holds the core in reset for a while after the handshake has started.
  task automatic core_reset_pulse(input real length_ns);
    rst_n_pin = 1'b0;
    #(length_ns);
    rst_n_pin = 1'b1;
  endtask

  task automatic apb_reset_pulse(input real length_ns);
    presetn_pin = 1'b0;
    #(length_ns);
    presetn_pin = 1'b1;
  endtask

  int          seed;
  int          kind;
  logic        taken;
  logic [31:0] status, value;
  real         delay_ns, length_ns;

  initial begin
    errors = 0;
    commits_accepted = 0;
    commits_applied = 0;
    commits_dropped = 0;
    commits_refused = 0;
    pclk_edges = 0;
    core_reset_latency_max = 0;
    measuring = 1'b0;
    candidate_open = 1'b0;
    candidate_orphan = 1'b0;
    commits_lost = 0;
    applies_in_apb_reset = 0;
    candidate = CONFIG_RESET;
    model_working = CONFIG_RESET;
    model_generation = 8'd0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    clk_phase  = real'($urandom_range(0, 12499)) / 1000.0;
    pclk_phase = real'($urandom_range(0, 39999)) / 1000.0;
    $display("clock phases: clk %.3f ns, pclk %.3f ns", clk_phase, pclk_phase);

    checking    = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    psel        = 1'b0;
    penable     = 1'b0;
    pwrite      = 1'b0;
    paddr       = '0;
    pwdata      = '0;
    // Both resets start high and fall once the clocks run, so every asynchronous reset sees an edge.
    rst_n_pin   = 1'b1;
    presetn_pin = 1'b1;
    #100;
    rst_n_pin   = 1'b0;
    presetn_pin = 1'b0;
    #100;
    rst_n_pin   = 1'b1;
    presetn_pin = 1'b1;
    checking    = 1'b1;
    repeat (4) @(negedge pclk);

    // COMMIT PROTOCOL
    apb_read(ADDR_STATUS, status);
    if (status !== 32'h0) fail($sformatf("STATUS after reset %h", status));
    if (cfg !== CONFIG_RESET || cfg_ready) fail("core configuration not at reset values");
    write_random_registers(40);
    commit_and_check(1'b0);
    write_random_registers(5);
    write_register(23, $urandom());
    commit_and_check(1'b1);
    $display("commit protocol: %0d commits applied", commits_applied);

    // COMMIT WHILE PENDING
    force cfg_apply = 1'b0;
    write_random_registers(3);
    try_commit(1'b0, taken);
    if (!taken) fail("first commit refused");
    apb_read(ADDR_STATUS, status);
    if (!status[STATUS_PENDING]) fail("pending low after a commit");
    write_random_registers(3);
    value = model_working.q_cv;
    try_commit(1'b1, taken);
    if (taken) fail("second commit taken while the first is pending");
    repeat (10) @(negedge pclk);
    release cfg_apply;
    wait_not_pending(4000);
    $display("commit while pending: refused, first commit applied");

    // RESETS IN MID-HANDSHAKE
    for (int round = 0; round < ROUNDS; round++) begin
      kind = $urandom_range(0, 1);
      write_random_registers($urandom_range(1, 6));
      try_commit(1'($urandom_range(0, 1)), taken);
      if (!taken) fail("commit refused before a reset round");
      delay_ns  = real'($urandom_range(0, 400000)) / 1000.0;
      length_ns = real'($urandom_range(100, 120000)) / 1000.0;

      // Half of the APB resets aim at the core's copy of the snapshot.
      if (kind == 1 && $urandom_range(0, 1) == 1) begin
        wait (cfg_request || !candidate_open);
        delay_ns = real'($urandom_range(0, 150000)) / 1000.0;
      end
      #(delay_ns);
      if (kind == 0) core_reset_pulse(length_ns);
      else           apb_reset_pulse(length_ns);
      repeat (6) @(negedge pclk);
      wait_not_pending(4000);
      write_random_registers(1);
      commit_and_check(1'($urandom_range(0, 1)));
    end

    // A long core reset refuses commits and shows core_reset.
    rst_n_pin = 1'b0;
    repeat (4) @(negedge pclk);
    apb_read(ADDR_STATUS, status);
    if (!status[STATUS_CORE_RESET] || status[STATUS_CORE_READY]) fail("STATUS wrong during core reset");
    try_commit(1'b0, taken);
    if (taken) fail("commit taken during core reset");
    rst_n_pin = 1'b1;
    repeat (6) @(negedge pclk);
    commit_and_check(1'b0);

    $display("commits: %0d accepted, %0d applied, %0d dropped by a core reset, %0d lost to an APB reset, %0d refused",
             commits_accepted, commits_applied, commits_dropped, commits_lost, commits_refused);
    $display("snapshots applied while the APB side was in reset: %0d", applies_in_apb_reset);
    $display("core reset seen on pclk after at most %0d cycles", core_reset_latency_max);
    if (errors == 0) $display("BENCH PASS");
    else $error("crossing_tb: %0d errors", errors);
    $finish;
  end

endmodule
