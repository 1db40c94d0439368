module dulcimer_imm_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_STEPS = 65536;
  localparam int BEATS = 3;
  localparam int MAX_ERRORS = 20;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int APB_WAIT_LIMIT = 16;
  localparam int APB_RELEASE_WAITS = 2;  // wait states while the APB reset release is synchronized
  localparam int PROBE_RECORD = -1;    // record number of the testbench's own words
  localparam int NO_RECORD = -2;       // a beat with no word taken for it
  localparam int SETTLE_EDGES = 3;     // a netlist starts from random state until its resets have acted
  localparam int COMMIT_START_CYCLES = 5;  // request synchronizer and the sequencer's answer
  localparam int INIT_MIN_CYCLES = 60;     // track command, about 90 cycles
  localparam int INIT_MAX_CYCLES = 150;
  localparam int UPDATE_HOLD_CYCLES = 2000;  // longer than an update

  localparam logic [7:0] KIND_END = 8'h00;
  localparam logic [7:0] KIND_WRITE = 8'h01;
  localparam logic [7:0] KIND_READ = 8'h02;
  localparam logic [7:0] KIND_DETECTION = 8'h03;
  localparam logic [7:0] KIND_BEAT = 8'h04;
  localparam logic [7:0] KIND_CYCLES = 8'h05;
  localparam logic [7:0] KIND_WAIT = 8'h06;
  localparam logic [7:0] KIND_IDLE = 8'h07;
  localparam logic [7:0] KIND_CORE_RESET = 8'h08;
  localparam logic [7:0] KIND_APB_RESET = 8'h09;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_GENERATION = 12'h00C;
  localparam logic [11:0] ADDR_TRACK_CMD = 12'h0A0;
  localparam logic [31:0] ID_VALUE = 32'h494D4D02;

  // CLOCKS AND PORTS
  real period_ns = 12.5;
  real pclk_period_ns = 40.0;
  real pclk_phase_ns = 7.3;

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

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
    #(pclk_phase_ns);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // RUN STATE
  string test_name = "";
  string case_name = "";
  int seed = 1;
  bit back_to_back = 1'b0;        // offer the next detection without waiting for the previous record
  bit stall_plan = 1'b0;          // track_ready pattern of the backpressure run
  bit started = 1'b0;             // first resets applied, X checks armed
  bit verbose = 1'b0;
  int error_count = 0;
  longint unsigned cycle = 0;
  longint unsigned last_progress = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    error_count++;
    $error("%s: %s", test_name, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors, stopped)", error_count);
      $finish;
    end
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  // CASE FILE
  logic [167:0] step [0:MAX_STEPS-1];
  int step_count = 0;

  task automatic load_case(string name);
    string path;
    int file;
    path = {"tests/cases/", name, ".mem"};
    void'($value$plusargs("case_file=%s", path));
    for (int index = 0; index < MAX_STEPS; index++) step[index] = '0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return;
    end
    $fclose(file);
    $readmemh(path, step);
    while (step_count < MAX_STEPS && step[step_count][167:160] != KIND_END) step_count++;
    if (step_count == MAX_STEPS) fail($sformatf("case %s has no end step", name));
    $display("case %s: %0d steps", name, step_count);
  endtask

  // DETECTION DRIVER
  typedef struct packed {
    logic [127:0] word;
    logic probe;                  // the bench's own word, not a step of the case
    int record;                   // record number in the case, or PROBE_RECORD
  } offer_t;

  typedef struct packed {
    logic [127:0] word;
    logic probe;
    int record;
    longint unsigned take_cycle;
    logic counted;                // offered after the previous record had left
  } taken_t;

  offer_t offer_queue[$];
  offer_t offer_current;
  taken_t taken_fifo[$];
  int unsigned offered_count = 0;
  int unsigned taken_count = 0;
  int outstanding = 0;            // taken words whose records have not fully left
  bit offer_counted = 1'b0;
  bit decoys = 1'b0;              // offer withdrawn decoy words while idle
  bit decoy_on = 1'b0;
  int decoy_count = 0;
  int last_track_cmd = 0;
  int commits_since_core_reset = 0;   // COMMIT writes started, since a slave may act on the setup phase
  longint first_take = -1;
  realtime first_take_time = 0.0;

  localparam int STALL_PLANS = 15;
  bit stall_active = 1'b0;
  int stall_length = 0;
  int stall_count = 0;
  int stall_done = -1;            // record whose planned stall has run

  function automatic bit may_offer();
    if (back_to_back) return 1'b1;
    return outstanding == 0 && track_ready && !stall_active;
  endfunction

  // Port inputs change by nonblocking assignment on the falling edge, so no
  // block on either edge can see them half updated.
  //
  // While idle, the driver may offer a decoy word for one cycle and then
  // withdraw it. It does so only when detection_ready is already low, and
  // since that output is registered, the decoy can never be taken legally.
  always @(negedge clk) begin
    logic valid;
    valid = detection_valid;
    if (decoy_on) begin
      valid = 1'b0;
      decoy_on = 1'b0;
    end else begin
      if (valid && taken_count == offered_count) valid = 1'b0;
      if (!valid && offer_queue.size() != 0 && may_offer()) begin
        offer_current = offer_queue.pop_front();
        offer_counted = !back_to_back;
        detection_data <= offer_current.word;
        valid = 1'b1;
        offered_count++;
      end else if (!valid && decoys && rst_n && detection_ready === 1'b0 && $urandom % 2 == 0) begin
        detection_data <= {$urandom, $urandom, $urandom, $urandom};
        valid = 1'b1;
        decoy_on = 1'b1;
        decoy_count++;
      end
    end
    detection_valid <= valid;
  end

  always @(posedge clk) begin
    if (detection_valid && detection_ready && decoy_on) fail("withdrawn decoy word taken while detection_ready was low");
    if (detection_valid && detection_ready && !decoy_on) begin
      taken_t taken;
      if (!rst_n) fail("detection word taken while rst_n is low");
      if (offer_current.probe && commits_since_core_reset == 0)
        fail("probe word taken before the first commit after the core reset");
      taken.word = detection_data;
      taken.probe = offer_current.probe;
      taken.record = offer_current.record;
      taken.take_cycle = cycle;
      taken.counted = offer_counted;
      taken_fifo.push_back(taken);
      taken_count++;
      outstanding++;
      if (first_take < 0 && !offer_current.probe) begin
        first_take = longint'(cycle);
        first_take_time = $realtime;
      end
      progress();
    end
  end

  // REGISTERED OUTPUTS
  // Inputs change only on falling edges, so an output that moves away from
  // its own rising edge, outside a reset, reveals a path from an input.
  realtime clk_edge_time = -1.0;
  realtime pclk_edge_time = -1.0;

  always @(posedge clk) clk_edge_time = $realtime;
  always @(posedge pclk) pclk_edge_time = $realtime;

  // Chains 0 to 6 end on clk flops and chain 7 on pclk flops, whose last stage shows at its
  // scan output in functional mode too.
  always @(detection_ready, track_valid, track_data, scan_out[6:0]) begin
    if (started && rst_n && $realtime != clk_edge_time) fail("a clk-side output changed between clock edges");
  end

  always @(apb_pready, apb_pslverr, apb_prdata, scan_out[7]) begin
    if (apb_x_armed && presetn && $realtime != pclk_edge_time) fail("an APB output changed between clock edges");
  end

  // TRACK MONITOR
  typedef struct packed {
    logic [127:0] data;
    logic [127:0] mask;           // bits compared
    int line;                     // step of the case, -1 for a probe
  } expect_t;

  expect_t expected[$];
  taken_t record_source;
  int beat_position = 0;
  int records_received = 0;
  int beats_received = 0;
  longint first_valid = -1;       // edge at which the current record's first beat became valid
  longint last_beat = -1;
  realtime last_beat_time = 0.0;
  bit held = 1'b0;
  logic [127:0] held_data;
  int expected_cycles[int];
  int measured_cycles[int];
  int measured_tracks[int];
  int generations[$];             // generation of every accepted commit, in order
  int generation_index = -1;      // entry of generations used by the latest record
  int generation_mirror = 0;

  function automatic void check_generation(int generation, int record_number);
    for (int index = (generation_index < 0 ? 0 : generation_index); index < generations.size(); index++) begin
      if (generations[index] == generation) begin
        generation_index = index;
        return;
      end
    end
    fail($sformatf("record %0d: generation %0d is not the current one or a later commit's", record_number, generation));
  endfunction

  function automatic void check_status(logic [31:0] status, taken_t source, int record_number);
    if (status[4:0] !== source.word[100:96])
      fail($sformatf("record %0d: status track %0d, detection track %0d", record_number, status[4:0], source.word[100:96]));
    if (status[27:24] !== source.word[105:102])
      fail($sformatf("record %0d: status scan_tag %0d, detection scan_tag %0d", record_number, status[27:24], source.word[105:102]));
    if (status[15:14] !== 2'b00 || status[31:28] !== 4'b0000)
      fail($sformatf("record %0d: reserved status bits set (%h)", record_number, status));
    check_generation(int'(status[23:16]), record_number);
  endfunction

  function automatic void receive_beat(logic [127:0] beat);
    expect_t entry;
    int record_number;
    if (beat_position == 0) begin
      if (taken_fifo.size() == 0) begin
        fail($sformatf("beat %0d leaves with no detection word taken for it", beats_received));
        record_source = '0;
        record_source.record = NO_RECORD;
      end else begin
        record_source = taken_fifo.pop_front();
      end
      if (record_source.counted && record_source.record >= 0 && first_valid >= 0) begin
        measured_cycles[record_source.record] = int'(first_valid - longint'(record_source.take_cycle));
        measured_tracks[record_source.record] = int'(record_source.word[100:96]);
        compare_cycles(record_source.record);
      end
    end
    record_number = record_source.record;
    if (verbose) $display("%0t beat %0d of record %0d: %h", $realtime, beat_position, record_number, beat);
    if (expected.size() == 0) begin
      fail($sformatf("record %0d beat %0d: not expected (%h)", record_number, beat_position, beat));
    end else begin
      entry = expected.pop_front();
      if (((beat ^ entry.data) & entry.mask) != '0 || $isunknown(beat))
        fail($sformatf("record %0d beat %0d (step %0d): expected %h seen %h",
                       record_number, beat_position, entry.line, entry.data, beat));
    end
    if (beat_position == 1 && record_source.record != NO_RECORD) check_status(beat[127:96], record_source, record_number);
    beats_received++;
    last_beat = longint'(cycle);
    last_beat_time = $realtime;
    if (beat_position == BEATS - 1) begin
      beat_position = 0;
      records_received++;
      outstanding--;
      first_valid = -1;
    end else begin
      beat_position++;
    end
  endfunction

  function automatic void compare_cycles(int record_number);
    if (!expected_cycles.exists(record_number) || !measured_cycles.exists(record_number)) return;
    if (expected_cycles[record_number] != measured_cycles[record_number])
      fail($sformatf("record %0d (track %0d): update takes %0d cycles, reference %0d", record_number,
                     measured_tracks[record_number], measured_cycles[record_number], expected_cycles[record_number]));
  endfunction

  always @(posedge clk) begin
    if (started) begin
      if ($isunknown({detection_ready, track_valid}) || $isunknown(scan_out))
        fail("control output unknown after reset");
    end
    if (!rst_n) begin
      if (cycle >= SETTLE_EDGES && detection_ready === 1'b1) fail("detection_ready high while rst_n is low");
      if (cycle >= SETTLE_EDGES && track_valid === 1'b1) fail("track_valid high while rst_n is low");
      held = 1'b0;
    end else begin
      if (held && (track_valid !== 1'b1 || track_data !== held_data))
        fail($sformatf("record %0d beat %0d: track beat withdrawn or changed before it was taken",
                       record_source.record, beat_position));
      held = track_valid && !track_ready;
      held_data = track_data;
      if (track_valid && beat_position == 0 && first_valid < 0) first_valid = longint'(cycle) - 1;
      if (track_valid && track_ready) begin
        receive_beat(track_data);
        progress();
      end
    end
  end

  // TRACK READY
  // Stalls count only cycles in which a beat waits, so a stall before beat 0
  // still holds that beat for its full length.
  function automatic int plan_length(int record_number);
    case (record_number / BEATS)
      0: return 1;
      1: return BEATS - 1;
      2: return BEATS;
      3: return BEATS + 1;
      default: return 10000;
    endcase
  endfunction

  always @(posedge clk) begin
    if (stall_active && track_valid && !track_ready) stall_count++;
  end

  always @(negedge clk) begin
    if (stall_plan) begin
      if (stall_active && stall_count >= stall_length) begin
        stall_active <= 1'b0;
        stall_done <= records_received;
        track_ready <= 1'b1;
      end else if (!stall_active && records_received < STALL_PLANS && stall_done != records_received
                   && beat_position == records_received % BEATS) begin
        stall_active <= 1'b1;
        stall_length <= plan_length(records_received);
        stall_count = 0;
        track_ready <= 1'b0;
      end else if (!stall_active && records_received >= STALL_PLANS) begin
        track_ready <= ($urandom % 4) != 0;
      end
    end
  end

  // CORE IDLE
  // STATUS[3] is checked only where the port history makes a level certain
  // over the whole latency before the read's sample edge. Levels are kept
  // as intervals, closed ones in the queues and at most one open of each.
  bit core_in_reset = 1'b1;
  int release_edges = 0;
  realtime release_time = 0.0;
  bit busy_open = 1'b1;
  realtime busy_open_start = 0.0;
  bit idle_open = 1'b0;
  realtime idle_open_start = 0.0;
  realtime busy_start[$];
  realtime busy_stop[$];
  realtime idle_start[$];
  realtime idle_stop[$];
  realtime quiet_since = 0.0;          // last end of core work seen at the ports
  realtime idle_not_before = 0.0;      // a taken commit may hold the core until then
  int commit_after_busy = 0;           // cycles of a commit taken while the core was busy
  logic [31:0] track_cmd_value = '0;
  int idle_verdict = 0;                // last STATUS read: 0 unchecked, 1 checked idle, 2 checked busy
  int idle_reads[3] = '{0, 0, 0};

  function automatic realtime idle_latency();
    return period_ns + 3.0 * pclk_period_ns;
  endfunction

  function automatic void add_busy(realtime start, realtime stop);
    busy_start.push_back(start);
    busy_stop.push_back(stop);
    if (busy_start.size() > 16) begin
      void'(busy_start.pop_front());
      void'(busy_stop.pop_front());
    end
  endfunction

  function automatic void close_busy(realtime at);
    if (!busy_open) return;
    busy_open = 1'b0;
    add_busy(busy_open_start, at);
  endfunction

  function automatic void close_idle(realtime at);
    if (!idle_open) return;
    idle_open = 1'b0;
    idle_start.push_back(idle_open_start);
    idle_stop.push_back(at);
    if (idle_start.size() > 16) begin
      void'(idle_start.pop_front());
      void'(idle_stop.pop_front());
    end
  endfunction

  // The core leaves reset at the second clk edge with rst_n high.
  always @(posedge clk) begin
    if (!rst_n) release_edges = 0;
    else if (release_edges < 2) begin
      release_edges++;
      if (release_edges == 2) release_time = $realtime;
    end
  end

  // The 0 of a core reset shows 3 pclk cycles after the fall, which the
  // latency gives for a busy level that began one clk period earlier.
  always @(negedge rst_n) begin
    core_in_reset = 1'b1;
    close_idle($realtime);
    foreach (busy_stop[index]) if (busy_stop[index] > $realtime) busy_stop[index] = $realtime;
    if (!busy_open) begin
      busy_open = 1'b1;
      busy_open_start = $realtime - period_ns;
    end
    idle_not_before = $realtime;
    commit_after_busy = 0;
  end

  // Taken words and records, seen after the clk edge
  always @(negedge clk) begin
    if (core_in_reset && rst_n && release_edges == 2) begin
      core_in_reset = 1'b0;
      close_busy(release_time);
      quiet_since = release_time;
      if (commit_after_busy > 0 && release_time + commit_after_busy * period_ns > idle_not_before)
        idle_not_before = release_time + commit_after_busy * period_ns;
      commit_after_busy = 0;
    end
    if (!core_in_reset) begin
      if (outstanding > 0 && !busy_open) begin
        close_idle(clk_edge_time);
        busy_open = 1'b1;
        busy_open_start = clk_edge_time;
      end else if (outstanding == 0 && busy_open) begin
        close_busy(clk_edge_time);
        quiet_since = clk_edge_time;
        if (commit_after_busy > 0 && clk_edge_time + commit_after_busy * period_ns > idle_not_before)
          idle_not_before = clk_edge_time + commit_after_busy * period_ns;
        commit_after_busy = 0;
      end
      if (!busy_open && !idle_open) begin
        idle_open = 1'b1;
        idle_open_start = quiet_since > idle_not_before ? quiet_since : idle_not_before;
      end
    end
  end

  // A commit ends idle at its setup edge, where the request rises. It holds
  // the core for one cycle, or for the initialisation when it carries a
  // track command. On an idle core the shortest initialisation gives a
  // certain busy level.
  function automatic void note_commit(logic [31:0] value, realtime setup);
    int cycles;
    bit was_idle;
    cycles = COMMIT_START_CYCLES + (value[1] ? INIT_MAX_CYCLES : 1);
    was_idle = idle_open && idle_open_start <= setup && !core_in_reset;
    close_idle(setup);
    if (setup + cycles * period_ns > idle_not_before) idle_not_before = setup + cycles * period_ns;
    if (busy_open && cycles > commit_after_busy) commit_after_busy = cycles;
    if (value[1] && !track_cmd_value[8] && was_idle)
      add_busy(setup + COMMIT_START_CYCLES * period_ns, setup + INIT_MIN_CYCLES * period_ns);
  endfunction

  function automatic void check_core_idle(logic [31:0] status, realtime sample, bit in_reset);
    realtime from;
    bit busy;
    bit idle;
    from = sample - idle_latency();
    busy = busy_open && busy_open_start <= from;
    idle = idle_open && idle_open_start <= from;
    foreach (busy_start[index]) if (busy_start[index] <= from && busy_stop[index] > sample) busy = 1'b1;
    foreach (idle_start[index]) if (idle_start[index] <= from && idle_stop[index] > sample) idle = 1'b1;
    idle_verdict = 0;

    // bit known, never with core_reset
    if ($isunknown(status[3])) fail($sformatf("STATUS reads %h: core_idle unknown", status));
    if (status[1] === 1'b1 && status[3] === 1'b1)
      fail($sformatf("STATUS reads %h: core_reset and core_idle set together", status));

    // certain levels
    if (busy) begin
      idle_verdict = 2;
      if (status[3] !== 1'b0 && in_reset) fail($sformatf("STATUS reads %h in the core reset: core_idle set", status));
      else if (status[3] !== 1'b0) fail($sformatf("STATUS reads %h while the core is busy: core_idle set", status));
    end else if (idle && status[1] === 1'b0) begin
      idle_verdict = 1;
      if (status[3] !== 1'b1) fail($sformatf("STATUS reads %h while the core is idle: core_idle clear", status));
    end
    idle_reads[idle_verdict]++;
  endfunction

  // APB MASTER
  logic sampled_pready;
  logic sampled_pslverr;
  logic [31:0] sampled_prdata;
  bit apb_busy = 1'b0;
  realtime apb_end_time = -1.0;
  bit apb_x_armed = 1'b0;
  int pclk_edges = 0;

  always @(posedge pclk) begin
    sampled_pready = apb_pready;
    sampled_pslverr = apb_pslverr;
    sampled_prdata = apb_prdata;
    if (pclk_edges >= SETTLE_EDGES && !presetn && apb_pready === 1'b1) fail("apb_pready high while presetn is low");
    pclk_edges++;
    if (apb_x_armed && presetn && ($isunknown(apb_pready) || (apb_pready && $isunknown(apb_pslverr))))
      fail("APB control output unknown after reset");
  end

  task automatic apb_acquire();
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
  endtask

  bit apb_after_release = 1'b0;
  realtime apb_sample_time = 0.0;      // edge that first sees psel; a read returns STATUS as it stood before it

  task automatic apb_release();
    apb_busy = 1'b0;
  endtask

  // A transfer starts at once when the previous one ended at this instant
  // (back to back) or when the caller asks for it (first cycle after a
  // reset), and otherwise at the next falling edge of pclk.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic refused, input bit now = 1'b0);
    int waits;
    string direction;
    bit in_reset;
    direction = write ? "write" : "read";
    if (!now && $realtime != apb_end_time) @(negedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    if (write && address[11:2] == ADDR_COMMIT[11:2] && write_data[0]) commits_since_core_reset++;
    @(posedge pclk);
    apb_sample_time = $realtime;
    in_reset = !rst_n;
    @(negedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (sampled_pready !== 1'b1 && waits < APB_WAIT_LIMIT);
    if (sampled_pready !== 1'b1) fail($sformatf("APB %s of %h never ends", direction, address));
    else if (waits != 1 && !(apb_after_release && waits <= 1 + APB_RELEASE_WAITS))
      fail($sformatf("APB %s of %h ends after %0d access cycles", direction, address, waits));
    apb_after_release = 1'b0;
    read_data = sampled_prdata;
    refused = sampled_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_end_time = $realtime;
    if (verbose) $display("%0t APB %s %h data %h%s", $realtime, direction, address,
                          write ? write_data : read_data, refused ? " refused" : "");
    if (write && address[11:2] == ADDR_COMMIT[11:2] && write_data[0] && refused === 1'b0) begin
      generation_mirror = (generation_mirror + 1) % 256;
      generations.push_back(generation_mirror);
      note_commit(write_data, apb_sample_time);
    end
    if (write && address[11:2] == ADDR_TRACK_CMD[11:2] && refused === 1'b0) track_cmd_value = write_data;
    if (!write && address[11:2] == ADDR_STATUS[11:2] && refused === 1'b0) check_core_idle(read_data, apb_sample_time, in_reset);
    progress();
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value, logic expect_refused, int line);
    logic [31:0] read_data;
    logic refused;
    apb_acquire();
    apb_access(1'b1, address, value, read_data, refused);
    apb_release();
    if (refused !== expect_refused)
      fail($sformatf("step %0d: write %h to %h %s, expected %s", line, value, address,
                     refused ? "refused" : "accepted", expect_refused ? "refused" : "accepted"));
  endtask

  // Cases hold release 1.2's ID and a STATUS[3] of 0. The bench expects its
  // own ID and checks STATUS[3] against the core's history.
  task automatic apb_read(logic [11:0] address, logic [31:0] value, logic expect_refused, int line);
    logic [31:0] read_data;
    logic [31:0] mask;
    logic refused;
    mask = '1;
    if (address[11:2] == ADDR_ID[11:2] && !expect_refused) value = ID_VALUE;
    if (address[11:2] == ADDR_STATUS[11:2]) mask[3] = 1'b0;
    apb_acquire();
    apb_access(1'b0, address, 32'h0, read_data, refused);
    apb_release();
    if (refused !== expect_refused)
      fail($sformatf("step %0d: read of %h %s, expected %s", line, address,
                     refused ? "refused" : "accepted", expect_refused ? "refused" : "accepted"));
    if ((read_data & mask) !== (value & mask))
      fail($sformatf("step %0d: read of %h gives %h, expected %h", line, address, read_data, value));
  endtask

  // RESETS
  bit core_probe_seen = 1'b0;
  bit apb_probe_seen = 1'b0;
  bit detection_at_apb_release = 1'b0;
  bit watch_apb_release = 1'b0;

  always @(posedge clk) begin
    if (watch_apb_release) begin
      detection_at_apb_release = detection_at_apb_release || detection_valid;
      watch_apb_release = 1'b0;
    end
  end

  function automatic void drop_records();
    expected.delete();
    taken_fifo.delete();
    outstanding = 0;
    beat_position = 0;
    first_valid = -1;
    held = 1'b0;
  endfunction

  // A track the case does not initialise before its next core reset, so the
  // probe word is sure to meet an uninitialised track. TRACK_CMD may still
  // hold a track from before the reset, or 0 after an APB reset.
  function automatic int probe_track(int from);
    bit named [32];
    for (int track = 0; track < 32; track++) named[track] = 1'b0;
    named[last_track_cmd] = 1'b1;
    named[0] = 1'b1;
    for (int index = from; index < step_count; index++) begin
      if (step[index][167:160] == KIND_CORE_RESET) break;
      if (step[index][167:160] == KIND_WRITE && step[index][139:128] == ADDR_TRACK_CMD)
        named[step[index][4:0]] = 1'b1;
    end
    for (int track = 31; track >= 0; track--) if (!named[track]) return track;
    return -1;
  endfunction

  // A word and its uninitialised record, queued beside the case's own
  function automatic void queue_probe(int track);
    offer_t probe;
    expect_t entry;
    probe.word = '0;
    probe.word[31:0] = 32'h447A0000;                 // 1000 m
    probe.word[100:96] = 5'(track);
    probe.probe = 1'b1;
    probe.record = PROBE_RECORD;
    offer_queue.push_back(probe);
    entry.line = -1;
    entry.data = '0;
    entry.mask = '1;
    expected.push_back(entry);
    entry.data[127:96] = {8'h00, 8'h00, 16'h0020} | 32'(track);
    entry.mask[119:112] = 8'h00;                      // generation is checked against the commits
    expected.push_back(entry);
    entry.data = '0;
    entry.mask = '1;
    expected.push_back(entry);
  endfunction

  // STATUS is read back to back from the fall until the reset may end. The
  // first read at least 3 pclk cycles after the fall must show core_reset,
  // and a COMMIT write must then be refused. Two more reads follow it.
  bit reset_hold_over = 1'b0;

  task automatic probe_during_core_reset(realtime fall);
    logic [31:0] read_data;
    logic refused;
    bit probed;
    int reads_after;
    probed = 1'b0;
    reads_after = 0;
    apb_acquire();
    while (!probed || !reset_hold_over || reads_after < 2) begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, refused);
      if (probed) reads_after++;
      if (!probed && apb_sample_time >= fall + 3.0 * pclk_period_ns) begin
        probed = 1'b1;
        if (refused !== 1'b0 || read_data[1] !== 1'b1)
          fail($sformatf("STATUS during the core reset reads %h (refused %b), core_reset not set", read_data, refused));
        apb_access(1'b1, ADDR_COMMIT, 32'h1, read_data, refused);
        if (refused !== 1'b1) fail("commit accepted while the core is in reset");
      end
    end
    apb_release();
  endtask

  task automatic core_reset(int cycles, int line);
    int track;
    bit probe_done;
    realtime fall;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    fall = $realtime;
    drop_records();
    track = probe_track(line + 1);
    if (track >= 0) begin
      queue_probe(track);
      core_probe_seen = 1'b1;
    end
    probe_done = 1'b0;
    reset_hold_over = 1'b0;
    fork
      begin
        probe_during_core_reset(fall);
        probe_done = 1'b1;
      end
    join_none
    repeat (cycles) @(negedge clk);
    reset_hold_over = 1'b1;
    while (!probe_done) @(negedge clk);
    commits_since_core_reset = 0;
    rst_n <= 1'b1;
    fork
      first_cycle_read();
    join_none
    progress();
  endtask

  // The reads go on back to back from the first cycle after the reset until
  // STATUS[3] has been checked idle twice.
  task automatic first_cycle_read();
    logic [31:0] read_data;
    logic refused;
    int idle_before;
    int polls;
    apb_acquire();
    apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, refused, 1'b1);
    if (refused !== 1'b0) fail($sformatf("first APB read after the core reset refused (STATUS %h)", read_data));
    apb_access(1'b0, ADDR_ID, 32'h0, read_data, refused);
    if (refused !== 1'b0 || read_data !== ID_VALUE)
      fail($sformatf("ID read after the core reset gives %h (refused %b)", read_data, refused));
    idle_before = idle_reads[1];
    polls = 0;
    while (idle_reads[1] - idle_before < 2 && polls < 24) begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, refused);
      polls++;
    end
    if (idle_reads[1] == idle_before) fail("STATUS[3] never checked idle after the core reset");
    apb_release();
  endtask

  // Runs beside the stream steps, which go on during the APB reset. Later
  // APB steps wait for it.
  task automatic apb_reset(int cycles);
    logic [31:0] read_data;
    logic refused;
    apb_acquire();
    repeat (3) apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, refused);
    @(posedge pclk);
    #(pclk_period_ns * 0.35);
    presetn = 1'b0;
    generation_mirror = 0;
    track_cmd_value = '0;
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= ADDR_ID;
    apb_pwrite <= 1'b0;
    @(negedge pclk);
    apb_penable <= 1'b1;
    repeat (3) @(negedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn <= 1'b1;
    watch_apb_release = 1'b1;
    apb_after_release = 1'b1;
    apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, refused, 1'b1);
    if (refused !== 1'b0 || read_data[0] !== 1'b0 || read_data[15:8] !== 8'h00)
      fail($sformatf("first APB read after the APB reset gives STATUS %h (refused %b), pending or generation not cleared",
                     read_data, refused));
    if (idle_verdict != 2) fail("STATUS[3] not checked busy in the first read after the APB reset");
    apb_access(1'b0, ADDR_ID, 32'h0, read_data, refused);
    if (refused !== 1'b0 || read_data !== ID_VALUE)
      fail($sformatf("ID read after the APB reset gives %h (refused %b)", read_data, refused));
    apb_release();
    apb_probe_seen = 1'b1;
    progress();
  endtask

  // A second APB reset on an idle core. The synchronizer of STATUS[3] has
  // no reset, so the first read after it must show the idle core.
  task automatic idle_apb_reset();
    logic [31:0] read_data;
    logic refused;
    apb_acquire();
    apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, refused);
    if (idle_verdict != 1) fail("core not certainly idle before the second APB reset");
    @(posedge pclk);
    #(pclk_period_ns * 0.35);
    presetn = 1'b0;
    generation_mirror = 0;
    track_cmd_value = '0;
    repeat (4) @(negedge pclk);
    presetn <= 1'b1;
    apb_after_release = 1'b1;
    apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, refused, 1'b1);
    if (refused !== 1'b0) fail("first APB read after the second APB reset refused");
    if (idle_verdict != 1) fail("STATUS[3] not checked idle in the first read after the second APB reset");
    apb_release();
  endtask

  // CASE PLAYER
  int case_records = 0;

  // A wait step covers the case's own beats. The probe record after a core
  // reset may still be queued, because its word waits for a later commit.
  function automatic int case_beats_pending();
    int count = 0;
    foreach (expected[index]) if (expected[index].line >= 0) count++;
    return count;
  endfunction

  task automatic wait_expected(int limit, int line, bit with_probes);
    int waited = 0;
    while ((with_probes ? expected.size() : case_beats_pending()) != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if ((with_probes ? expected.size() : case_beats_pending()) != 0)
      fail($sformatf("step %0d: %0d expected beats missing after %0d cycles", line, expected.size(), limit));
  endtask

  task automatic play_case();
    logic [7:0] kind;
    logic [31:0] argument;
    logic [127:0] data;
    offer_t word;
    expect_t entry;
    int unsigned ticket;
    for (int line = 0; line < step_count; line++) begin
      kind = step[line][167:160];
      argument = step[line][159:128];
      data = step[line][127:0];
      case (kind)
        KIND_WRITE: begin
          apb_write(argument[11:0], data[31:0], data[32], line);
          if (argument[11:2] == ADDR_TRACK_CMD[11:2]) last_track_cmd = int'(data[4:0]);
        end
        KIND_READ: apb_read(argument[11:0], data[31:0], data[32], line);
        KIND_DETECTION: begin
          word.word = data;
          word.probe = 1'b0;
          word.record = case_records++;
          ticket = offered_count + offer_queue.size();
          offer_queue.push_back(word);
          while (taken_count <= ticket) @(negedge clk);
        end
        KIND_BEAT: begin
          entry.data = data;
          entry.mask = '1;
          entry.line = line;
          expected.push_back(entry);
        end
        KIND_CYCLES: begin
          expected_cycles[int'(argument)] = int'(data[31:0]);
          compare_cycles(int'(argument));
        end
        KIND_WAIT: wait_expected(int'(argument), line, 1'b0);
        KIND_IDLE: repeat (argument) @(negedge clk);
        KIND_CORE_RESET: core_reset(int'(argument), line);
        KIND_APB_RESET: begin
          fork
            apb_reset(int'(argument));
          join_none
          @(negedge pclk);
        end
        default: fail($sformatf("step %0d: unknown kind %h", line, kind));
      endcase
      progress();
    end
  endtask

  // RUN CHECKS
  task automatic commit_while_pending();
    logic [31:0] read_data;
    logic refused;
    int polls;
    int previous;
    previous = generation_mirror;
    apb_acquire();
    apb_access(1'b1, ADDR_COMMIT, 32'h1, read_data, refused);
    if (refused !== 1'b0) fail("commit on an idle core refused");
    apb_access(1'b1, ADDR_COMMIT, 32'h1, read_data, refused);
    if (refused !== 1'b1) fail("second commit while the first is pending accepted");
    polls = 0;
    read_data = 32'h1;
    while (read_data[0] !== 1'b0 && polls < 100) begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, refused);
      polls++;
    end
    if (read_data[0] !== 1'b0) fail("pending never falls");
    if (int'(read_data[15:8]) != (previous + 1) % 256)
      fail($sformatf("STATUS generation %0d after one accepted commit from %0d", read_data[15:8], previous));
    apb_access(1'b0, ADDR_GENERATION, 32'h0, read_data, refused);
    if (int'(read_data) != (previous + 1) % 256)
      fail($sformatf("GENERATION reads %0d after one accepted commit from %0d", read_data, previous));
    apb_release();
  endtask

  task automatic read_status(output logic [31:0] status, input bit now = 1'b0);
    logic refused;
    apb_access(1'b0, ADDR_STATUS, 32'h0, status, refused, now);
    if (refused !== 1'b0) fail("STATUS read refused");
  endtask

  // Sparse reads while the scan runs, back to back over its last record and
  // until STATUS[3] has been checked idle after it.
  bit scan_watch_done = 1'b0;
  int scan_busy_reads = 0;
  int scan_idle_reads = 0;

  task automatic watch_scan();
    logic [31:0] status;
    int words;
    int polls;
    realtime drained;
    bit shown;
    words = 0;
    for (int index = 0; index < step_count; index++) if (step[index][167:160] == KIND_DETECTION) words++;
    wait (first_take >= 0);
    while (taken_count < words || outstanding > 1) begin
      apb_acquire();
      read_status(status);
      apb_release();
      if (idle_verdict == 2) scan_busy_reads++;
      repeat (30) @(negedge pclk);
    end
    apb_acquire();
    polls = 0;
    drained = -1.0;
    shown = 1'b0;
    while (scan_idle_reads < 3 && polls < 2000) begin
      read_status(status);
      polls++;
      if (idle_verdict == 2) scan_busy_reads++;
      if (outstanding == 0 && drained < 0.0) drained = last_beat_time;
      if (drained >= 0.0 && status[3] === 1'b1 && !shown) begin
        $display("STATUS[3] set in the read sampled %.1f ns after the last beat", apb_sample_time - drained);
        shown = 1'b1;
      end
      if (idle_verdict == 1 && drained >= 0.0) scan_idle_reads++;
    end
    apb_release();
    scan_watch_done = 1'b1;
  endtask

  // The track buffer alone holds work: one record held by track_ready low
  // for longer than an update, with no word offered.
  task automatic watch_backpressure();
    logic [31:0] status;
    int waited;
    int busy_before;
    int idle_before;
    int polls;
    stall_plan = 1'b0;
    decoys = 1'b0;
    @(negedge clk);
    track_ready <= 1'b0;
    queue_probe(probe_track(0));
    waited = 0;
    while (track_valid !== 1'b1 && waited < 4 * UPDATE_HOLD_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (track_valid !== 1'b1) fail("no beat offered under back-pressure");
    repeat (UPDATE_HOLD_CYCLES) @(negedge clk);
    apb_acquire();
    busy_before = idle_reads[2];
    repeat (8) read_status(status);
    if (idle_reads[2] - busy_before != 8) fail("STATUS[3] not checked busy on every read under back-pressure");
    @(negedge clk);
    track_ready <= 1'b1;
    idle_before = idle_reads[1];
    polls = 0;
    while (idle_reads[1] - idle_before < 3 && polls < 40) begin
      read_status(status);
      polls++;
    end
    if (idle_reads[1] == idle_before) fail("STATUS[3] never checked idle after the held record left");
    apb_release();
  endtask

  // Commits on an idle core. The one-cycle level of a commit without a track
  // command may show or not, and the initialisation of one with a track
  // command must show.
  task automatic watch_commits();
    logic [31:0] status;
    logic [31:0] unused;
    logic refused;
    int zeros;
    int busy_before;
    int idle_before;
    repeat (COMMIT_START_CYCLES + INIT_MAX_CYCLES + 50) @(negedge clk);
    apb_acquire();

    // without track command
    read_status(status);
    if (idle_verdict != 1) fail("core not certainly idle before the commit without track command");
    apb_access(1'b1, ADDR_COMMIT, 32'h1, unused, refused);
    if (refused !== 1'b0) fail("commit without track command refused on an idle core");
    idle_before = idle_reads[1];
    zeros = 0;
    repeat (8) begin
      read_status(status);
      if (status[3] === 1'b0) zeros++;
    end
    $display("commit without track command: STATUS[3] read 0 in %0d of 8 reads", zeros);
    if (idle_reads[1] == idle_before) fail("STATUS[3] not checked idle after the commit without track command");

    // with track command
    apb_access(1'b1, ADDR_TRACK_CMD, 32'd31, unused, refused);
    last_track_cmd = 31;
    apb_access(1'b1, ADDR_COMMIT, 32'h3, unused, refused);
    if (refused !== 1'b0) fail("commit with track command refused on an idle core");
    busy_before = idle_reads[2];
    idle_before = idle_reads[1];
    zeros = 0;
    repeat (32) begin
      read_status(status);
      if (status[3] === 1'b0) zeros++;
    end
    $display("commit with track command: STATUS[3] read 0 in %0d of 32 reads", zeros);
    if (idle_reads[2] == busy_before) fail("STATUS[3] not checked busy during the initialisation");
    if (idle_reads[1] == idle_before) fail("STATUS[3] not checked idle after the initialisation");
    apb_release();
  endtask

  task automatic final_checks();
    int compared = 0;
    bit low_half = 1'b0;
    bit high_half = 1'b0;
    if (!back_to_back) begin
      foreach (expected_cycles[record_number]) begin
        if (measured_cycles.exists(record_number)) begin
          compared++;
          if (measured_tracks[record_number] < 16) low_half = 1'b1;
          else high_half = 1'b1;
        end
      end
      $display("update cycles compared for %0d of %0d records", compared, expected_cycles.num());
    end
    if (test_name == "cycles" && !(low_half && high_half))
      fail("no compared update of a track in each half (0-15 and 16-31)");
    if (test_name == "commit") begin
      commit_while_pending();
      watch_commits();
    end
    if (test_name == "backpressure") watch_backpressure();
    if (test_name == "reset_apb") idle_apb_reset();
    if (test_name == "workload") begin
      wait (scan_watch_done);
      if (scan_busy_reads == 0) fail("STATUS[3] not checked busy during the scan");
      if (scan_idle_reads == 0) fail("STATUS[3] not checked idle after the scan");
    end
    if (test_name == "reset_core" && !core_probe_seen) fail("the case has no core reset to probe");
    if (test_name == "reset_apb" && !apb_probe_seen) fail("the case has no APB reset to probe");
    if (test_name == "reset_apb" && !detection_at_apb_release)
      fail("no detection offered in the first cycle after the APB reset");
    if (test_name == "workload") begin
      if (first_take < 0 || last_beat < 0) begin
        fail("the workload gave no track beats");
      end else begin
        $display("FIGURE scan_cycles %0d", last_beat - first_take);
        $display("FIGURE scan_start_ns %0d", longint'(first_take_time));
        $display("FIGURE scan_end_ns %0d", longint'(last_beat_time));
      end
    end
  endtask

  // WATCHDOG
  longint unsigned max_cycles = 1500000;

  always @(posedge clk) begin
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d cycles", WATCHDOG_CYCLES));
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "apb_map";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($urandom(seed));
    back_to_back = test_name inside {"workload", "backpressure", "reset_core", "reset_apb"};
    stall_plan = test_name == "backpressure";
    decoys = !(test_name inside {"workload", "cycles"});
    $display("run %s, case %s, clk %.3f ns, pclk %.3f ns", test_name, case_name, period_ns, pclk_period_ns);

    load_case(case_name);

    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
    started = 1'b1;
    apb_x_armed = 1'b1;
    repeat (8) @(negedge pclk);
    progress();

    if (test_name == "workload") begin
      fork
        watch_scan();
      join_none
    end
    if (error_count == 0) play_case();
    wait_expected(200000, step_count, 1'b1);
    for (int waited = 0; outstanding != 0 && waited < 20000; waited++) @(negedge clk);
    if (outstanding != 0) fail($sformatf("%0d taken detection words never gave a record", outstanding));
    while (apb_busy) @(negedge clk);
    repeat (1000) @(negedge clk);
    final_checks();

    $display("%0d records, %0d beats, %0d decoy words, %0d cycles", records_received, beats_received,
             decoy_count, cycle);
    $display("STATUS[3] checked busy in %0d reads and idle in %0d, %0d reads in a change", idle_reads[2],
             idle_reads[1], idle_reads[0]);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
