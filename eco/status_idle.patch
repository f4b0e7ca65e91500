diff -ru a/rtl/hzf_top.sv b/rtl/hzf_top.sv
--- a/rtl/hzf_top.sv
+++ b/rtl/hzf_top.sv
@@ -122,6 +122,13 @@
   logic                       delay_busy_b;
   logic                       gather_valid;
   logic                       downstream_busy;
+  logic                       pipeline_busy;
+  logic                       queue_empty;
+  logic                       status_queue_busy;
+  logic                       status_queue_empty;
+  logic                       status_pipeline_idle;
+  logic                       status_pipeline_idle_late;
+  logic                       status_idle;
   logic [1:0]                 release_count;
 
   logic [DIES-1:0]            kept_increment;
@@ -241,6 +248,7 @@
     .store_valid(store_valid),
     .sweep_busy(sweep_busy),
     .apply_pending(apply_pending),
+    .status_idle(status_idle),
     .error_events(error_events),
     .kept_count(kept_count),
     .dropped_count(dropped_count),
@@ -296,7 +304,8 @@
     .request_clear_number(request_clear_number),
     .descriptor_valid(spine_valid),
     .descriptor_mask(spine_descriptor[CHUNK_BITS +: DIES]),
-    .descriptor_chunk(spine_descriptor[CHUNK_BITS-1:0])
+    .descriptor_chunk(spine_descriptor[CHUNK_BITS-1:0]),
+    .pipeline_busy(pipeline_busy)
   );
 
   // descriptor delay line, its stages split to balance the groups' flop counts
@@ -511,9 +520,26 @@
     .release_count(release_count),
     .kept_increment(kept_increment),
     .dropped_increment(dropped_increment),
-    .credit_overflow(credit_overflow)
+    .credit_overflow(credit_overflow),
+    .queue_empty(queue_empty)
   );
 
+  // STATUS idle (release 2.2). Both terms are sampled at one core edge and carried by two registers each, so that
+  // idle is a snapshot of one cycle. The queue's term is sampled in the east strip on the output's clock group and
+  // crosses to the west group on the intake's; each register holds the value that its spare flop of the metal-only
+  // change stores. No reset: while the core is in reset nothing is inside, and idle reads 1 two core cycles later.
+  always_ff @(posedge core_clk_b) begin
+    status_queue_busy <= ~queue_empty;
+  end
+
+  always_ff @(posedge core_clk_a) begin
+    status_queue_empty <= ~status_queue_busy;
+    status_pipeline_idle <= ~pipeline_busy;
+    status_pipeline_idle_late <= status_pipeline_idle;
+  end
+
+  assign status_idle = status_pipeline_idle_late & status_queue_empty;
+
   hzf_top_counters u_counters (
     .clk(core_clk_b),
     .reset_n(core_reset_n),
diff -ru a/rtl/hzf_top_axi.sv b/rtl/hzf_top_axi.sv
--- a/rtl/hzf_top_axi.sv
+++ b/rtl/hzf_top_axi.sv
@@ -27,6 +27,7 @@
   input  logic [DIES-1:0]       store_valid,
   input  logic [DIES-1:0]       sweep_busy,
   input  logic                  apply_pending,
+  input  logic                  status_idle,
   input  logic [DIES:0]         error_events,
   input  logic [DIES-1:0][31:0] kept_count,
   input  logic [DIES-1:0][31:0] dropped_count,
@@ -216,7 +217,7 @@
     case (read_address)
       ADDR_CTRL: read_value = {24'd0, die_bypass, 2'd0, reverse_z, filter_enable};
       ADDR_CHECKER: read_value = {16'd0, die_map, 6'd0, block_shift};
-      ADDR_STATUS: read_value = {22'd0, checker_written, apply_pending, sweep_busy, store_valid};
+      ADDR_STATUS: read_value = {20'd0, 1'b1, status_idle, checker_written, apply_pending, sweep_busy, store_valid};
       ADDR_ERROR: read_value = {27'd0, error_flags};
       ADDR_COUNTER_CLEAR: read_value = '0;
       default: begin
diff -ru a/rtl/hzf_top_intake.sv b/rtl/hzf_top_intake.sv
--- a/rtl/hzf_top_intake.sv
+++ b/rtl/hzf_top_intake.sv
@@ -35,7 +35,9 @@
 
   output logic                   descriptor_valid,
   output logic [DIES-1:0]        descriptor_mask,
-  output logic [CHUNK_BITS-1:0]  descriptor_chunk
+  output logic [CHUNK_BITS-1:0]  descriptor_chunk,
+  // a chunk in the input register, the decode and descriptor registers or downstream of them (STATUS idle)
+  output logic                   pipeline_busy
 );
 
   logic                     accept;
@@ -76,7 +78,6 @@
 
   logic [11:0]              register_config;
   logic [11:0]              applied_config;
-  logic                     pipeline_busy;
   logic                     apply_now;
 
   // intake and room in the output queue
diff -ru a/rtl/hzf_top_output.sv b/rtl/hzf_top_output.sv
--- a/rtl/hzf_top_output.sv
+++ b/rtl/hzf_top_output.sv
@@ -19,7 +19,9 @@
   output logic [1:0]             release_count,
   output logic [DIES-1:0]        kept_increment,
   output logic [DIES-1:0]        dropped_increment,
-  output logic                   credit_overflow
+  output logic                   credit_overflow,
+  // the output queue holds no chunk and no queue read is in flight (STATUS idle)
+  output logic                   queue_empty
 );
 
   logic [DIES-1:0]        gather_mask;
@@ -35,7 +37,6 @@
   logic [6:0]             write_pointer;
   logic [6:0]             read_pointer;
   logic                   read_pending;
-  logic                   queue_empty;
   logic                   bypass;
   logic                   queue_write;
   logic                   queue_read;
