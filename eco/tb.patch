--- a/tb/dulcimer_imm_tb.sv
+++ b/tb/dulcimer_imm_tb.sv
@@ -11,6 +11,10 @@
   localparam int PROBE_RECORD = -1;    // record number of the testbench's own words
   localparam int NO_RECORD = -2;       // a beat with no word taken for it
   localparam int SETTLE_EDGES = 3;     // a netlist starts from random state until its resets have acted
+  localparam int COMMIT_START_CYCLES = 5;  // request synchronizer and the sequencer's answer
+  localparam int INIT_MIN_CYCLES = 60;     // track command, about 90 cycles
+  localparam int INIT_MAX_CYCLES = 150;
+  localparam int UPDATE_HOLD_CYCLES = 2000;  // longer than an update
 
   localparam logic [7:0] KIND_END = 8'h00;
   localparam logic [7:0] KIND_WRITE = 8'h01;
@@ -28,7 +32,7 @@
   localparam logic [11:0] ADDR_COMMIT = 12'h008;
   localparam logic [11:0] ADDR_GENERATION = 12'h00C;
   localparam logic [11:0] ADDR_TRACK_CMD = 12'h0A0;
-  localparam logic [31:0] ID_VALUE = 32'h494D4D01;
+  localparam logic [31:0] ID_VALUE = 32'h494D4D02;
 
   // CLOCKS AND PORTS
   real period_ns = 12.5;
@@ -409,6 +413,154 @@
     end
   end
 
+  // CORE IDLE
+  // STATUS[3] is checked only where the port history makes a level certain
+  // over the whole latency before the read's sample edge. Levels are kept
+  // as intervals, closed ones in the queues and at most one open of each.
+  bit core_in_reset = 1'b1;
+  int release_edges = 0;
+  realtime release_time = 0.0;
+  bit busy_open = 1'b1;
+  realtime busy_open_start = 0.0;
+  bit idle_open = 1'b0;
+  realtime idle_open_start = 0.0;
+  realtime busy_start[$];
+  realtime busy_stop[$];
+  realtime idle_start[$];
+  realtime idle_stop[$];
+  realtime quiet_since = 0.0;          // last end of core work seen at the ports
+  realtime idle_not_before = 0.0;      // a taken commit may hold the core until then
+  int commit_after_busy = 0;           // cycles of a commit taken while the core was busy
+  logic [31:0] track_cmd_value = '0;
+  int idle_verdict = 0;                // last STATUS read: 0 unchecked, 1 checked idle, 2 checked busy
+  int idle_reads[3] = '{0, 0, 0};
+
+  function automatic realtime idle_latency();
+    return period_ns + 3.0 * pclk_period_ns;
+  endfunction
+
+  function automatic void add_busy(realtime start, realtime stop);
+    busy_start.push_back(start);
+    busy_stop.push_back(stop);
+    if (busy_start.size() > 16) begin
+      void'(busy_start.pop_front());
+      void'(busy_stop.pop_front());
+    end
+  endfunction
+
+  function automatic void close_busy(realtime at);
+    if (!busy_open) return;
+    busy_open = 1'b0;
+    add_busy(busy_open_start, at);
+  endfunction
+
+  function automatic void close_idle(realtime at);
+    if (!idle_open) return;
+    idle_open = 1'b0;
+    idle_start.push_back(idle_open_start);
+    idle_stop.push_back(at);
+    if (idle_start.size() > 16) begin
+      void'(idle_start.pop_front());
+      void'(idle_stop.pop_front());
+    end
+  endfunction
+
+  // The core leaves reset at the second clk edge with rst_n high.
+  always @(posedge clk) begin
+    if (!rst_n) release_edges = 0;
+    else if (release_edges < 2) begin
+      release_edges++;
+      if (release_edges == 2) release_time = $realtime;
+    end
+  end
+
+  // The 0 of a core reset shows 3 pclk cycles after the fall, which the
+  // latency gives for a busy level that began one clk period earlier.
+  always @(negedge rst_n) begin
+    core_in_reset = 1'b1;
+    close_idle($realtime);
+    foreach (busy_stop[index]) if (busy_stop[index] > $realtime) busy_stop[index] = $realtime;
+    if (!busy_open) begin
+      busy_open = 1'b1;
+      busy_open_start = $realtime - period_ns;
+    end
+    idle_not_before = $realtime;
+    commit_after_busy = 0;
+  end
+
+  // Taken words and records, seen after the clk edge
+  always @(negedge clk) begin
+    if (core_in_reset && rst_n && release_edges == 2) begin
+      core_in_reset = 1'b0;
+      close_busy(release_time);
+      quiet_since = release_time;
+      if (commit_after_busy > 0 && release_time + commit_after_busy * period_ns > idle_not_before)
+        idle_not_before = release_time + commit_after_busy * period_ns;
+      commit_after_busy = 0;
+    end
+    if (!core_in_reset) begin
+      if (outstanding > 0 && !busy_open) begin
+        close_idle(clk_edge_time);
+        busy_open = 1'b1;
+        busy_open_start = clk_edge_time;
+      end else if (outstanding == 0 && busy_open) begin
+        close_busy(clk_edge_time);
+        quiet_since = clk_edge_time;
+        if (commit_after_busy > 0 && clk_edge_time + commit_after_busy * period_ns > idle_not_before)
+          idle_not_before = clk_edge_time + commit_after_busy * period_ns;
+        commit_after_busy = 0;
+      end
+      if (!busy_open && !idle_open) begin
+        idle_open = 1'b1;
+        idle_open_start = quiet_since > idle_not_before ? quiet_since : idle_not_before;
+      end
+    end
+  end
+
+  // A commit ends idle at its setup edge, where the request rises. It holds
+  // the core for one cycle, or for the initialisation when it carries a
+  // track command. On an idle core the shortest initialisation gives a
+  // certain busy level.
+  function automatic void note_commit(logic [31:0] value, realtime setup);
+    int cycles;
+    bit was_idle;
+    cycles = COMMIT_START_CYCLES + (value[1] ? INIT_MAX_CYCLES : 1);
+    was_idle = idle_open && idle_open_start <= setup && !core_in_reset;
+    close_idle(setup);
+    if (setup + cycles * period_ns > idle_not_before) idle_not_before = setup + cycles * period_ns;
+    if (busy_open && cycles > commit_after_busy) commit_after_busy = cycles;
+    if (value[1] && !track_cmd_value[8] && was_idle)
+      add_busy(setup + COMMIT_START_CYCLES * period_ns, setup + INIT_MIN_CYCLES * period_ns);
+  endfunction
+
+  function automatic void check_core_idle(logic [31:0] status, realtime sample, bit in_reset);
+    realtime from;
+    bit busy;
+    bit idle;
+    from = sample - idle_latency();
+    busy = busy_open && busy_open_start <= from;
+    idle = idle_open && idle_open_start <= from;
+    foreach (busy_start[index]) if (busy_start[index] <= from && busy_stop[index] > sample) busy = 1'b1;
+    foreach (idle_start[index]) if (idle_start[index] <= from && idle_stop[index] > sample) idle = 1'b1;
+    idle_verdict = 0;
+
+    // bit known, never with core_reset
+    if ($isunknown(status[3])) fail($sformatf("STATUS reads %h: core_idle unknown", status));
+    if (status[1] === 1'b1 && status[3] === 1'b1)
+      fail($sformatf("STATUS reads %h: core_reset and core_idle set together", status));
+
+    // certain levels
+    if (busy) begin
+      idle_verdict = 2;
+      if (status[3] !== 1'b0 && in_reset) fail($sformatf("STATUS reads %h in the core reset: core_idle set", status));
+      else if (status[3] !== 1'b0) fail($sformatf("STATUS reads %h while the core is busy: core_idle set", status));
+    end else if (idle && status[1] === 1'b0) begin
+      idle_verdict = 1;
+      if (status[3] !== 1'b1) fail($sformatf("STATUS reads %h while the core is idle: core_idle clear", status));
+    end
+    idle_reads[idle_verdict]++;
+  endfunction
+
   // APB MASTER
   logic sampled_pready;
   logic sampled_pslverr;
@@ -434,6 +586,7 @@
   endtask
 
   bit apb_after_release = 1'b0;
+  realtime apb_sample_time = 0.0;      // edge that first sees psel; a read returns STATUS as it stood before it
 
   task automatic apb_release();
     apb_busy = 1'b0;
@@ -446,6 +599,7 @@
                             output logic [31:0] read_data, output logic refused, input bit now = 1'b0);
     int waits;
     string direction;
+    bit in_reset;
     direction = write ? "write" : "read";
     if (!now && $realtime != apb_end_time) @(negedge pclk);
     apb_psel <= 1'b1;
@@ -455,6 +609,8 @@
     apb_pwdata <= write_data;
     if (write && address[11:2] == ADDR_COMMIT[11:2] && write_data[0]) commits_since_core_reset++;
     @(posedge pclk);
+    apb_sample_time = $realtime;
+    in_reset = !rst_n;
     @(negedge pclk);
     apb_penable <= 1'b1;
     waits = 0;
@@ -476,7 +632,10 @@
     if (write && address[11:2] == ADDR_COMMIT[11:2] && write_data[0] && refused === 1'b0) begin
       generation_mirror = (generation_mirror + 1) % 256;
       generations.push_back(generation_mirror);
+      note_commit(write_data, apb_sample_time);
     end
+    if (write && address[11:2] == ADDR_TRACK_CMD[11:2] && refused === 1'b0) track_cmd_value = write_data;
+    if (!write && address[11:2] == ADDR_STATUS[11:2] && refused === 1'b0) check_core_idle(read_data, apb_sample_time, in_reset);
     progress();
   endtask
 
@@ -491,16 +650,22 @@
                      refused ? "refused" : "accepted", expect_refused ? "refused" : "accepted"));
   endtask
 
+  // Cases hold release 1.2's ID and a STATUS[3] of 0. The bench expects its
+  // own ID and checks STATUS[3] against the core's history.
   task automatic apb_read(logic [11:0] address, logic [31:0] value, logic expect_refused, int line);
     logic [31:0] read_data;
+    logic [31:0] mask;
     logic refused;
+    mask = '1;
+    if (address[11:2] == ADDR_ID[11:2] && !expect_refused) value = ID_VALUE;
+    if (address[11:2] == ADDR_STATUS[11:2]) mask[3] = 1'b0;
     apb_acquire();
     apb_access(1'b0, address, 32'h0, read_data, refused);
     apb_release();
     if (refused !== expect_refused)
       fail($sformatf("step %0d: read of %h %s, expected %s", line, address,
                      refused ? "refused" : "accepted", expect_refused ? "refused" : "accepted"));
-    if (read_data !== value)
+    if ((read_data & mask) !== (value & mask))
       fail($sformatf("step %0d: read of %h gives %h, expected %h", line, address, read_data, value));
   endtask
 
@@ -543,56 +708,79 @@
     return -1;
   endfunction
 
-  task automatic probe_during_core_reset();
+  // A word and its uninitialised record, queued beside the case's own
+  function automatic void queue_probe(int track);
+    offer_t probe;
+    expect_t entry;
+    probe.word = '0;
+    probe.word[31:0] = 32'h447A0000;                 // 1000 m
+    probe.word[100:96] = 5'(track);
+    probe.probe = 1'b1;
+    probe.record = PROBE_RECORD;
+    offer_queue.push_back(probe);
+    entry.line = -1;
+    entry.data = '0;
+    entry.mask = '1;
+    expected.push_back(entry);
+    entry.data[127:96] = {8'h00, 8'h00, 16'h0020} | 32'(track);
+    entry.mask[119:112] = 8'h00;                      // generation is checked against the commits
+    expected.push_back(entry);
+    entry.data = '0;
+    entry.mask = '1;
+    expected.push_back(entry);
+  endfunction
+
+  // STATUS is read back to back from the fall until the reset may end. The
+  // first read at least 3 pclk cycles after the fall must show core_reset,
+  // and a COMMIT write must then be refused. Two more reads follow it.
+  bit reset_hold_over = 1'b0;
+
+  task automatic probe_during_core_reset(realtime fall);
     logic [31:0] read_data;
     logic refused;
-    repeat (3) @(posedge pclk);
+    bit probed;
+    int reads_after;
+    probed = 1'b0;
+    reads_after = 0;
     apb_acquire();
-    apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, refused);
-    if (refused !== 1'b0 || read_data[1] !== 1'b1)
-      fail($sformatf("STATUS during the core reset reads %h (refused %b), core_reset not set", read_data, refused));
-    apb_access(1'b1, ADDR_COMMIT, 32'h1, read_data, refused);
-    if (refused !== 1'b1) fail("commit accepted while the core is in reset");
+    while (!probed || !reset_hold_over || reads_after < 2) begin
+      apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, refused);
+      if (probed) reads_after++;
+      if (!probed && apb_sample_time >= fall + 3.0 * pclk_period_ns) begin
+        probed = 1'b1;
+        if (refused !== 1'b0 || read_data[1] !== 1'b1)
+          fail($sformatf("STATUS during the core reset reads %h (refused %b), core_reset not set", read_data, refused));
+        apb_access(1'b1, ADDR_COMMIT, 32'h1, read_data, refused);
+        if (refused !== 1'b1) fail("commit accepted while the core is in reset");
+      end
+    end
     apb_release();
   endtask
 
   task automatic core_reset(int cycles, int line);
     int track;
-    offer_t probe;
-    expect_t entry;
     bit probe_done;
+    realtime fall;
     @(posedge clk);
     #(period_ns * 0.3);
     rst_n = 1'b0;
+    fall = $realtime;
     drop_records();
     track = probe_track(line + 1);
     if (track >= 0) begin
-      probe.word = '0;
-      probe.word[31:0] = 32'h447A0000;                 // 1000 m
-      probe.word[100:96] = 5'(track);
-      probe.probe = 1'b1;
-      probe.record = PROBE_RECORD;
-      offer_queue.push_back(probe);
-      entry.line = -1;
-      entry.data = '0;
-      entry.mask = '1;
-      expected.push_back(entry);
-      entry.data[127:96] = {8'h00, 8'h00, 16'h0020} | 32'(track);
-      entry.mask[119:112] = 8'h00;                      // generation is checked against the commits
-      expected.push_back(entry);
-      entry.data = '0;
-      entry.mask = '1;
-      expected.push_back(entry);
+      queue_probe(track);
       core_probe_seen = 1'b1;
     end
     probe_done = 1'b0;
+    reset_hold_over = 1'b0;
     fork
       begin
-        probe_during_core_reset();
+        probe_during_core_reset(fall);
         probe_done = 1'b1;
       end
     join_none
     repeat (cycles) @(negedge clk);
+    reset_hold_over = 1'b1;
     while (!probe_done) @(negedge clk);
     commits_since_core_reset = 0;
     rst_n <= 1'b1;
@@ -602,13 +790,26 @@
     progress();
   endtask
 
+  // The reads go on back to back from the first cycle after the reset until
+  // STATUS[3] has been checked idle twice.
   task automatic first_cycle_read();
     logic [31:0] read_data;
     logic refused;
+    int idle_before;
+    int polls;
     apb_acquire();
-    apb_access(1'b0, ADDR_ID, 32'h0, read_data, refused, 1'b1);
+    apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, refused, 1'b1);
+    if (refused !== 1'b0) fail($sformatf("first APB read after the core reset refused (STATUS %h)", read_data));
+    apb_access(1'b0, ADDR_ID, 32'h0, read_data, refused);
     if (refused !== 1'b0 || read_data !== ID_VALUE)
-      fail($sformatf("first APB read after the core reset gives %h (refused %b)", read_data, refused));
+      fail($sformatf("ID read after the core reset gives %h (refused %b)", read_data, refused));
+    idle_before = idle_reads[1];
+    polls = 0;
+    while (idle_reads[1] - idle_before < 2 && polls < 24) begin
+      apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, refused);
+      polls++;
+    end
+    if (idle_reads[1] == idle_before) fail("STATUS[3] never checked idle after the core reset");
     apb_release();
   endtask
 
@@ -618,10 +819,12 @@
     logic [31:0] read_data;
     logic refused;
     apb_acquire();
+    repeat (3) apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, refused);
     @(posedge pclk);
     #(pclk_period_ns * 0.35);
     presetn = 1'b0;
     generation_mirror = 0;
+    track_cmd_value = '0;
     @(negedge pclk);
     apb_psel <= 1'b1;
     apb_paddr <= ADDR_ID;
@@ -635,17 +838,41 @@
     presetn <= 1'b1;
     watch_apb_release = 1'b1;
     apb_after_release = 1'b1;
-    apb_access(1'b0, ADDR_ID, 32'h0, read_data, refused, 1'b1);
-    if (refused !== 1'b0 || read_data !== ID_VALUE)
-      fail($sformatf("first APB read after the APB reset gives %h (refused %b)", read_data, refused));
-    apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, refused);
+    apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, refused, 1'b1);
     if (refused !== 1'b0 || read_data[0] !== 1'b0 || read_data[15:8] !== 8'h00)
-      fail($sformatf("STATUS after the APB reset reads %h, pending or generation not cleared", read_data));
+      fail($sformatf("first APB read after the APB reset gives STATUS %h (refused %b), pending or generation not cleared",
+                     read_data, refused));
+    if (idle_verdict != 2) fail("STATUS[3] not checked busy in the first read after the APB reset");
+    apb_access(1'b0, ADDR_ID, 32'h0, read_data, refused);
+    if (refused !== 1'b0 || read_data !== ID_VALUE)
+      fail($sformatf("ID read after the APB reset gives %h (refused %b)", read_data, refused));
     apb_release();
     apb_probe_seen = 1'b1;
     progress();
   endtask
 
+  // A second APB reset on an idle core. The synchronizer of STATUS[3] has
+  // no reset, so the first read after it must show the idle core.
+  task automatic idle_apb_reset();
+    logic [31:0] read_data;
+    logic refused;
+    apb_acquire();
+    apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, refused);
+    if (idle_verdict != 1) fail("core not certainly idle before the second APB reset");
+    @(posedge pclk);
+    #(pclk_period_ns * 0.35);
+    presetn = 1'b0;
+    generation_mirror = 0;
+    track_cmd_value = '0;
+    repeat (4) @(negedge pclk);
+    presetn <= 1'b1;
+    apb_after_release = 1'b1;
+    apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, refused, 1'b1);
+    if (refused !== 1'b0) fail("first APB read after the second APB reset refused");
+    if (idle_verdict != 1) fail("STATUS[3] not checked idle in the first read after the second APB reset");
+    apb_release();
+  endtask
+
   // CASE PLAYER
   int case_records = 0;
 
@@ -744,6 +971,134 @@
     apb_release();
   endtask
 
+  task automatic read_status(output logic [31:0] status, input bit now = 1'b0);
+    logic refused;
+    apb_access(1'b0, ADDR_STATUS, 32'h0, status, refused, now);
+    if (refused !== 1'b0) fail("STATUS read refused");
+  endtask
+
+  // Sparse reads while the scan runs, back to back over its last record and
+  // until STATUS[3] has been checked idle after it.
+  bit scan_watch_done = 1'b0;
+  int scan_busy_reads = 0;
+  int scan_idle_reads = 0;
+
+  task automatic watch_scan();
+    logic [31:0] status;
+    int words;
+    int polls;
+    realtime drained;
+    bit shown;
+    words = 0;
+    for (int index = 0; index < step_count; index++) if (step[index][167:160] == KIND_DETECTION) words++;
+    wait (first_take >= 0);
+    while (taken_count < words || outstanding > 1) begin
+      apb_acquire();
+      read_status(status);
+      apb_release();
+      if (idle_verdict == 2) scan_busy_reads++;
+      repeat (30) @(negedge pclk);
+    end
+    apb_acquire();
+    polls = 0;
+    drained = -1.0;
+    shown = 1'b0;
+    while (scan_idle_reads < 3 && polls < 2000) begin
+      read_status(status);
+      polls++;
+      if (idle_verdict == 2) scan_busy_reads++;
+      if (outstanding == 0 && drained < 0.0) drained = last_beat_time;
+      if (drained >= 0.0 && status[3] === 1'b1 && !shown) begin
+        $display("STATUS[3] set in the read sampled %.1f ns after the last beat", apb_sample_time - drained);
+        shown = 1'b1;
+      end
+      if (idle_verdict == 1 && drained >= 0.0) scan_idle_reads++;
+    end
+    apb_release();
+    scan_watch_done = 1'b1;
+  endtask
+
+  // The track buffer alone holds work: one record held by track_ready low
+  // for longer than an update, with no word offered.
+  task automatic watch_backpressure();
+    logic [31:0] status;
+    int waited;
+    int busy_before;
+    int idle_before;
+    int polls;
+    stall_plan = 1'b0;
+    decoys = 1'b0;
+    @(negedge clk);
+    track_ready <= 1'b0;
+    queue_probe(probe_track(0));
+    waited = 0;
+    while (track_valid !== 1'b1 && waited < 4 * UPDATE_HOLD_CYCLES) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (track_valid !== 1'b1) fail("no beat offered under back-pressure");
+    repeat (UPDATE_HOLD_CYCLES) @(negedge clk);
+    apb_acquire();
+    busy_before = idle_reads[2];
+    repeat (8) read_status(status);
+    if (idle_reads[2] - busy_before != 8) fail("STATUS[3] not checked busy on every read under back-pressure");
+    @(negedge clk);
+    track_ready <= 1'b1;
+    idle_before = idle_reads[1];
+    polls = 0;
+    while (idle_reads[1] - idle_before < 3 && polls < 40) begin
+      read_status(status);
+      polls++;
+    end
+    if (idle_reads[1] == idle_before) fail("STATUS[3] never checked idle after the held record left");
+    apb_release();
+  endtask
+
+  // Commits on an idle core. The one-cycle level of a commit without a track
+  // command may show or not, and the initialisation of one with a track
+  // command must show.
+  task automatic watch_commits();
+    logic [31:0] status;
+    logic [31:0] unused;
+    logic refused;
+    int zeros;
+    int busy_before;
+    int idle_before;
+    repeat (COMMIT_START_CYCLES + INIT_MAX_CYCLES + 50) @(negedge clk);
+    apb_acquire();
+
+    // without track command
+    read_status(status);
+    if (idle_verdict != 1) fail("core not certainly idle before the commit without track command");
+    apb_access(1'b1, ADDR_COMMIT, 32'h1, unused, refused);
+    if (refused !== 1'b0) fail("commit without track command refused on an idle core");
+    idle_before = idle_reads[1];
+    zeros = 0;
+    repeat (8) begin
+      read_status(status);
+      if (status[3] === 1'b0) zeros++;
+    end
+    $display("commit without track command: STATUS[3] read 0 in %0d of 8 reads", zeros);
+    if (idle_reads[1] == idle_before) fail("STATUS[3] not checked idle after the commit without track command");
+
+    // with track command
+    apb_access(1'b1, ADDR_TRACK_CMD, 32'd31, unused, refused);
+    last_track_cmd = 31;
+    apb_access(1'b1, ADDR_COMMIT, 32'h3, unused, refused);
+    if (refused !== 1'b0) fail("commit with track command refused on an idle core");
+    busy_before = idle_reads[2];
+    idle_before = idle_reads[1];
+    zeros = 0;
+    repeat (32) begin
+      read_status(status);
+      if (status[3] === 1'b0) zeros++;
+    end
+    $display("commit with track command: STATUS[3] read 0 in %0d of 32 reads", zeros);
+    if (idle_reads[2] == busy_before) fail("STATUS[3] not checked busy during the initialisation");
+    if (idle_reads[1] == idle_before) fail("STATUS[3] not checked idle after the initialisation");
+    apb_release();
+  endtask
+
   task automatic final_checks();
     int compared = 0;
     bit low_half = 1'b0;
@@ -760,7 +1115,17 @@
     end
     if (test_name == "cycles" && !(low_half && high_half))
       fail("no compared update of a track in each half (0-15 and 16-31)");
-    if (test_name == "commit") commit_while_pending();
+    if (test_name == "commit") begin
+      commit_while_pending();
+      watch_commits();
+    end
+    if (test_name == "backpressure") watch_backpressure();
+    if (test_name == "reset_apb") idle_apb_reset();
+    if (test_name == "workload") begin
+      wait (scan_watch_done);
+      if (scan_busy_reads == 0) fail("STATUS[3] not checked busy during the scan");
+      if (scan_idle_reads == 0) fail("STATUS[3] not checked idle after the scan");
+    end
     if (test_name == "reset_core" && !core_probe_seen) fail("the case has no core reset to probe");
     if (test_name == "reset_apb" && !apb_probe_seen) fail("the case has no APB reset to probe");
     if (test_name == "reset_apb" && !detection_at_apb_release)
@@ -817,6 +1182,11 @@
     repeat (8) @(negedge pclk);
     progress();
 
+    if (test_name == "workload") begin
+      fork
+        watch_scan();
+      join_none
+    end
     if (error_count == 0) play_case();
     wait_expected(200000, step_count, 1'b1);
     for (int waited = 0; outstanding != 0 && waited < 20000; waited++) @(negedge clk);
@@ -827,6 +1197,8 @@
 
     $display("%0d records, %0d beats, %0d decoy words, %0d cycles", records_received, beats_received,
              decoy_count, cycle);
+    $display("STATUS[3] checked busy in %0d reads and idle in %0d, %0d reads in a change", idle_reads[2],
+             idle_reads[1], idle_reads[0]);
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", error_count);
     $finish;
