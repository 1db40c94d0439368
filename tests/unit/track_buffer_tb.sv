module track_buffer_tb;

  localparam int DEPTH           = 5;
  localparam int FREE_BITS       = $clog2(DEPTH + 1);
  localparam int RANDOM_PHASES   = 10;
  localparam int PHASE_CYCLES    = 2000;
  localparam int WATCHDOG_CYCLES = 40000;

  // Push and ready rates of the random phases, in percent.
  localparam int PUSH_PERCENT [7]  = '{90, 90, 50, 30, 100, 70, 10};
  localparam int READY_PERCENT [7] = '{10, 50, 90, 30, 100, 70, 90};
  localparam int STALL_LENGTHS [2] = '{10, 40};

  // CLOCK
  real  period_ns = 10.0;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  logic                 rst_n;
  logic                 scan_en = 1'b0;
  logic                 push;
  logic [127:0]         beat;
  logic [FREE_BITS-1:0] free;
  logic                 track_valid;
  logic [127:0]         track_data;
  logic                 track_ready;

  track_buffer #(.DEPTH(DEPTH)) dut (
    .clk,
    .rst_n,
    .scan_en,
    .push_i        (push),
    .beat_i        (beat),
    .free_o        (free),
    .track_valid_o (track_valid),
    .track_data_o  (track_data),
    .track_ready_i (track_ready)
  );

  // RESULTS
  int    errors = 0;
  string first_failure = "";
  int    pushed = 0;
  int    taken = 0;
  int    lost = 0;
  int    stalled_cycles = 0;
  int    full_cycles = 0;
  int    resets = 0;

  function automatic void fail(input string message);
    string line;
    line = $sformatf("%.3f ns: %s", $realtime, message);
    if (errors == 0) first_failure = line;
    errors++;
    if (errors <= 10) $error("%s", line);
  endfunction

  task automatic finish_run();
    $display("period %.2f ns: %0d beats pushed, %0d taken, %0d lost in %0d resets, %0d stalled cycles, %0d cycles full",
             period_ns, pushed, taken, lost, resets, stalled_cycles, full_cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s (%0d errors)", first_failure, errors);
    $finish;
  endtask

  // REFERENCE QUEUE
  // The head of the queue is the beat in the output register.
  logic [127:0] expected [$];
  int           serial = 0;

  // What the next edge sees, recorded when the inputs are driven.
  logic         offered = 1'b0;
  logic         accepted = 1'b0;
  logic [127:0] offered_data = '0;
  logic         pushing = 1'b0;
  logic [127:0] pushed_beat = '0;

  // EDGE CHECKS
  task automatic check_edge();
    logic [127:0] head;

    if (offered && accepted) begin
      if (expected.size() == 0) begin
        fail($sformatf("beat %0d taken while the buffer should be empty", offered_data[31:0]));
      end else begin
        head = expected.pop_front();
        taken++;
        if (offered_data !== head)
          fail($sformatf("beat taken out of order: got %h (beat %0d), expected beat %0d",
                         offered_data, offered_data[31:0], head[31:0]));
      end
    end

    if (pushing) begin
      expected.push_back(pushed_beat);
      pushed++;
    end

    if (offered && !accepted) begin
      stalled_cycles++;
      if (track_valid !== 1'b1)
        fail($sformatf("track_valid %b after a stalled edge, beat %0d withdrawn", track_valid, offered_data[31:0]));
      else if (track_data !== offered_data)
        fail($sformatf("track_data changed while stalled: %h, held beat %0d", track_data, offered_data[31:0]));
    end

    if (track_valid !== (expected.size() > 0))
      fail($sformatf("track_valid %b with %0d beats held", track_valid, expected.size()));
    else if (track_valid && track_data !== expected[0])
      fail($sformatf("track_data %h (beat %0d), expected beat %0d at the head",
                     track_data, track_data[31:0], expected[0][31:0]));

    if (free !== FREE_BITS'(DEPTH - expected.size()))
      fail($sformatf("free_o %0d with %0d beats held, expected %0d", free, expected.size(), DEPTH - expected.size()));
    if (free === '0) full_cycles++;
  endtask

  // DRIVER
  // The core pushes only while free_o is non-zero, and the model must agree that there is room.
  task automatic drive(input logic want_push, input logic ready);
    push = want_push && !$isunknown(free) && free != '0 && expected.size() < DEPTH;
    if (push) begin
      serial++;
      beat = {$urandom, $urandom, $urandom, 32'(serial)};
    end else begin
      beat = {$urandom, $urandom, $urandom, $urandom};
    end
    track_ready = ready;

    pushing      = push;
    pushed_beat  = beat;
    offered      = track_valid === 1'b1;
    accepted     = ready;
    offered_data = track_data;
  endtask

  // Inputs change a quarter period after the edge, where the outputs of that edge are checked.
  task automatic cycle(input logic want_push, input logic ready);
    @(posedge clk);
    #(period_ns / 4.0);
    check_edge();
    drive(want_push, ready);
  endtask

  task automatic drain();
    for (int guard = 0; guard < 4 * DEPTH && expected.size() + int'(pushing) > 0; guard++) cycle(1'b0, 1'b1);
    cycle(1'b0, 1'b1);
    if (expected.size() != 0 || free !== FREE_BITS'(DEPTH))
      fail($sformatf("buffer not drained: %0d beats held, free_o %0d", expected.size(), free));
  endtask

  // RESET
  task automatic release_reset();
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    if (free !== FREE_BITS'(DEPTH)) fail($sformatf("free_o %0d on the first cycle after reset, expected %0d", free, DEPTH));
    if (track_valid !== 1'b0) fail($sformatf("track_valid %b on the first cycle after reset", track_valid));
    drive(1'b0, 1'(($urandom_range(1))));
  endtask

  // Called at a check point: rst_n falls offset periods later, inside the same cycle.
  task automatic reset_in_cycle(input real offset, input int cycles);
    #(offset * period_ns);
    rst_n = 1'b0;
    push  = 1'b0;
    resets++;
    lost += expected.size();
    expected.delete();
    pushing = 1'b0;
    offered = 1'b0;

    // One picosecond later, so the bench needs the 1ns/1ps timescale that the make rule gives.
    #0.001;
    if (track_valid !== 1'b0 || track_data !== '0)
      fail($sformatf("rst_n did not clear the output at once: track_valid %b, track_data %h", track_valid, track_data));

    repeat (cycles) begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (track_valid !== 1'b0 || track_data !== '0)
        fail($sformatf("output not held clear in reset: track_valid %b, track_data %h", track_valid, track_data));
      track_ready = 1'(($urandom_range(1)));
    end
    release_reset();
  endtask

  // MONITORS
  logic    watching = 1'b0;
  realtime edge_time;
  realtime reset_time;

  always @(posedge clk) edge_time = $realtime;
  always @(negedge rst_n) reset_time = $realtime;

  always @(track_valid or track_data) begin
    if (watching && $realtime != edge_time && $realtime != reset_time)
      fail($sformatf("track_valid or track_data changed between clk edges (track_valid %b)", track_valid));
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && push === 1'b1 && free === '0) fail("push offered at free_o 0");
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: the stimulus did not end within %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  // STIMULUS
  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    rst_n       = 1'b0;
    push        = 1'b0;
    beat        = '0;
    track_ready = 1'b0;
    repeat (3) @(posedge clk);
    #(period_ns / 4.0);
    if (track_valid !== 1'b0 || track_data !== '0)
      fail($sformatf("output not clear in reset: track_valid %b, track_data %h", track_valid, track_data));
    release_reset();
    watching = 1'b1;

    // BACK-TO-BACK PUSHES, READY HIGH
    repeat (40) cycle(1'b1, 1'b1);
    drain();

    // PUSHES INTO AN EMPTY OUTPUT REGISTER
    for (int i = 0; i < 8; i++) begin
      cycle(1'b1, i[0]);
      cycle(1'b0, 1'b0);
      if (track_valid !== 1'b1 || track_data[31:0] !== 32'(serial))
        fail($sformatf("beat %0d not offered on the cycle after its push into an empty buffer", serial));
      drain();
    end

    // READY TOGGLING EVERY CYCLE
    for (int i = 0; i < 60; i++) cycle(1'b1, i[0]);
    drain();
    for (int i = 0; i < 60; i++) cycle(i % 3 == 0, ~i[0]);
    drain();

    // READY LOW INSIDE A BURST
    foreach (STALL_LENGTHS[j]) begin
      repeat (6) cycle(1'b1, 1'b1);
      repeat (STALL_LENGTHS[j]) cycle(1'b1, 1'b0);
      repeat (20) cycle(1'b1, 1'b1);
      drain();
    end

    // FILL AND DRAIN
    repeat (DEPTH + 3) cycle(1'b1, 1'b0);
    if (free !== '0) fail($sformatf("free_o %0d after %0d pushes with ready low, expected 0", free, DEPTH));
    repeat (5) cycle(1'b1, 1'b0);
    repeat (DEPTH) cycle(1'b0, 1'b1);
    cycle(1'b0, 1'b1);
    if (free !== FREE_BITS'(DEPTH) || track_valid !== 1'b0)
      fail($sformatf("free_o %0d, track_valid %b after %0d beats drained", free, track_valid, DEPTH));
    repeat (DEPTH + 3) cycle(1'b1, 1'b0);
    repeat (30) cycle(1'b0, 1'(($urandom_range(1))));
    drain();

    // RESET INSIDE A BURST
    repeat (3) cycle(1'b1, 1'b0);
    reset_in_cycle(0.4, 3);
    repeat (10) cycle(1'b1, 1'b0);
    reset_in_cycle(0.1, 1);
    repeat (20) cycle(1'b1, 1'(($urandom_range(1))));
    reset_in_cycle(0.55, 2);
    repeat (20) cycle(1'b1, 1'b1);
    drain();

    // RANDOM
    for (int phase = 0; phase < RANDOM_PHASES; phase++) begin
      int choice;
      int stall_left;
      choice     = $urandom_range(6);
      stall_left = 0;
      for (int i = 0; i < PHASE_CYCLES; i++) begin
        if ($urandom_range(2999) == 0) begin
          reset_in_cycle(0.05 + 0.6 * real'($urandom_range(100)) / 100.0, 1 + $urandom_range(3));
          continue;
        end
        if (stall_left == 0 && $urandom_range(199) == 0) stall_left = 1 + $urandom_range(59);
        cycle($urandom_range(99) < PUSH_PERCENT[choice],
              stall_left == 0 && $urandom_range(99) < READY_PERCENT[choice]);
        if (stall_left > 0) stall_left--;
      end
    end
    drain();

    // TOTALS
    if (pushed != taken + lost)
      fail($sformatf("%0d beats pushed, but %0d taken and %0d lost in reset", pushed, taken, lost));
    if (full_cycles == 0 || stalled_cycles == 0 || resets < 3)
      fail("the stimulus never filled the buffer, stalled it or reset it");
    finish_run();
  end

endmodule
