diff -ru a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv	2026-12-23 09:24:44.233165702 +0000
+++ b/rtl/apb_registers.sv	2026-12-23 09:24:51.657759878 +0000
@@ -19,6 +19,7 @@
   input  logic         pending_i,
   input  logic         core_reset_i,
   input  logic         core_ready_i,
+  input  logic         core_idle_i,
   input  logic [7:0]   generation_i
 );
 
@@ -51,6 +52,7 @@
         read_value[STATUS_PENDING]    = pending_i;
         read_value[STATUS_CORE_RESET] = core_reset_i;
         read_value[STATUS_CORE_READY] = core_ready_i;
+        read_value[STATUS_CORE_IDLE]  = core_idle_i;
         read_value[15:8]              = generation_i;
       end
       ADDR_COMMIT:           kind = KIND_WO;
diff -ru a/rtl/config_crossing.sv b/rtl/config_crossing.sv
--- a/rtl/config_crossing.sv	2026-12-23 09:24:44.233230964 +0000
+++ b/rtl/config_crossing.sv	2026-12-23 09:24:51.657904258 +0000
@@ -15,6 +15,7 @@
   output logic         pending_o,
   output logic         core_reset_o,
   output logic         core_ready_o,
+  output logic         core_idle_o,
   output logic [7:0]   generation_o,
 
   // core side
@@ -24,6 +25,7 @@
   output logic         cfg_request_o,
   input  logic         cfg_apply_i,
   output logic         cfg_ready_o,
+  input  logic         core_idle_i,
   output logic         track_cmd_valid_o,
   output track_cmd_t   track_cmd_o
 );
@@ -55,6 +57,18 @@
   assign core_reset_o = ~core_out_of_reset;
   assign core_ready_o = core_ready_seen;
 
+  // The idle level has no reset on this side, and reads 0 while the core is seen in reset.
+  logic core_idle_seen;
+
+  sync_2ff #(.WIDTH(1)) u_idle_sync (
+    .clk   (pclk),
+    .rst_n (1'b1),
+    .d     (core_idle_i),
+    .q     (core_idle_seen)
+  );
+
+  assign core_idle_o = core_idle_seen & core_out_of_reset;
+
   // REQUEST AND GENERATION
   logic request_q;
 
diff -ru a/rtl/dulcimer_imm.sv b/rtl/dulcimer_imm.sv
--- a/rtl/dulcimer_imm.sv	2026-12-23 09:24:44.233338556 +0000
+++ b/rtl/dulcimer_imm.sv	2026-12-23 09:32:32.420653259 +0000
@@ -55,6 +55,7 @@
   core_config_t working;
   core_config_t cfg;
   logic         commit, commit_track, commit_allowed, pending, core_reset_seen, core_ready_seen;
+  logic         core_idle_q, core_idle_seen;
   logic [7:0]   generation;
   logic         cfg_request, cfg_apply, cfg_ready, track_cmd_valid;
   track_cmd_t   track_cmd;
@@ -77,6 +78,7 @@
     .pending_i        (pending),
     .core_reset_i     (core_reset_seen),
     .core_ready_i     (core_ready_seen),
+    .core_idle_i      (core_idle_seen),
     .generation_i     (generation)
   );
 
@@ -92,6 +94,7 @@
     .pending_o         (pending),
     .core_reset_o      (core_reset_seen),
     .core_ready_o      (core_ready_seen),
+    .core_idle_o       (core_idle_seen),
     .generation_o      (generation),
     .clk               (clk),
     .rst_n             (core_rst_n),
@@ -99,6 +102,7 @@
     .cfg_request_o     (cfg_request),
     .cfg_apply_i       (cfg_apply),
     .cfg_ready_o       (cfg_ready),
+    .core_idle_i       (core_idle_q),
     .track_cmd_valid_o (track_cmd_valid),
     .track_cmd_o       (track_cmd)
   );
@@ -135,7 +139,7 @@
   );
 
   // SEQUENCER
-  logic          busy;
+  logic          busy, sequencer_idle;
   logic [4:0]    track;
   read_request_t read_chain [N_PE+1];
   lane_op_t      op_chain   [N_PE+1];
@@ -161,6 +165,7 @@
     .track_cmd_valid_i (track_cmd_valid),
     .track_cmd_i       (track_cmd),
     .busy_o            (busy),
+    .idle_o            (sequencer_idle),
     .track_o           (track),
     .read_o            (read_chain[0]),
     .op_o              (op_chain[0]),
@@ -177,6 +182,14 @@
     .mixing_op_o       (mixing_op)
   );
 
+  // CORE IDLE
+  // No detection word held, no update, initialisation or commit running, and no beat in the
+  // track buffer, whose output register is empty only when its store is.
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) core_idle_q <= 1'b0;
+    else             core_idle_q <= sequencer_idle & ~det_valid & ~track_valid;
+  end
+
   // PROCESSING ARRAY AND BANKS
   logic [31:0] west    [N_PE+1];
   logic [31:0] tap     [N_PE];
diff -ru a/rtl/dulcimer_pkg.sv b/rtl/dulcimer_pkg.sv
--- a/rtl/dulcimer_pkg.sv	2026-12-23 09:24:44.233377589 +0000
+++ b/rtl/dulcimer_pkg.sv	2026-12-23 09:24:51.657342705 +0000
@@ -46,7 +46,7 @@
   localparam logic [11:0] ADDR_INIT_TAG         = 12'h0C4;
 
   // REGISTER RESET VALUES
-  localparam logic [31:0] BLOCK_ID                = 32'h494D_4D01;
+  localparam logic [31:0] BLOCK_ID                = 32'h494D_4D02;
   localparam logic [31:0] RESET_SCAN_INTERVAL     = 32'h3D4C_CCCD;  // 0.05 s
   localparam logic [31:0] RESET_TPM_STAY          = 32'h3F66_6666;  // 0.90
   localparam logic [31:0] RESET_TPM_SWITCH        = 32'h3D4C_CCCD;  // 0.05
@@ -141,5 +141,6 @@
   localparam int STATUS_PENDING    = 0;
   localparam int STATUS_CORE_RESET = 1;
   localparam int STATUS_CORE_READY = 2;
+  localparam int STATUS_CORE_IDLE  = 3;
 
 endpackage
diff -ru a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv	2026-12-23 09:24:44.233896191 +0000
+++ b/rtl/sequencer.sv	2026-12-23 09:24:51.657601040 +0000
@@ -26,6 +26,7 @@
 
   // array
   output logic          busy_o,
+  output logic          idle_o,             // no update, initialisation or commit
   output logic [4:0]    track_o,
   output read_request_t read_o,
   output lane_op_t      op_o,
@@ -526,6 +527,7 @@
 
   assign cfg_apply_o = state_q == IDLE && cfg_request_i;
   assign busy_o      = state_q != IDLE && state_q != APPLY;
+  assign idle_o      = state_q == IDLE;
   assign push_o      = state_q == RECORD;
 
   always_ff @(posedge clk or negedge rst_n) begin
