diff --git a/rtl/hzf_top_counters.sv b/rtl/hzf_top_counters.sv
index d370e15..4c93de9 100644
--- a/rtl/hzf_top_counters.sv
+++ b/rtl/hzf_top_counters.sv
@@ -10,15 +10,29 @@ module hzf_top_counters
   output logic [DIES-1:0][31:0] dropped_count
 );
 
-  // a clear wins over an increment in the same cycle
+  logic [DIES-1:0] kept_low_full;
+  logic [DIES-1:0] dropped_low_full;
+
+  // Each low half's all-ones flag is registered, so that the high half adds its carry at the same edge as the low
+  // half wraps and a read never sees a half-carried count. A clear wins over an increment in the same cycle.
   always_ff @(posedge clk) begin
     if (!reset_n || clear) begin
       kept_count <= '0;
       dropped_count <= '0;
+      kept_low_full <= '0;
+      dropped_low_full <= '0;
     end else begin
       for (int die = 0; die < DIES; die++) begin
-        kept_count[die] <= kept_count[die] + 32'(kept_increment[die]);
-        dropped_count[die] <= dropped_count[die] + 32'(dropped_increment[die]);
+        kept_count[die][15:0] <= kept_count[die][15:0] + 16'(kept_increment[die]);
+        kept_count[die][31:16] <= kept_count[die][31:16] + 16'(kept_increment[die] & kept_low_full[die]);
+        dropped_count[die][15:0] <= dropped_count[die][15:0] + 16'(dropped_increment[die]);
+        dropped_count[die][31:16] <= dropped_count[die][31:16] + 16'(dropped_increment[die] & dropped_low_full[die]);
+        if (kept_increment[die]) begin
+          kept_low_full[die] <= kept_count[die][15:0] == 16'hfffe;
+        end
+        if (dropped_increment[die]) begin
+          dropped_low_full[die] <= dropped_count[die][15:0] == 16'hfffe;
+        end
       end
     end
   end
diff --git a/rtl/hzf_top_intake.sv b/rtl/hzf_top_intake.sv
index 1e5fb90..db61f21 100644
--- a/rtl/hzf_top_intake.sv
+++ b/rtl/hzf_top_intake.sv
@@ -40,6 +40,8 @@ module hzf_top_intake
 
   logic                     accept;
   logic [7:0]               occupancy;
+  logic [7:0]               occupancy_kept;
+  logic [7:0]               occupancy_grown;
   logic                     input_valid;
   logic [CHUNK_BITS-1:0]    input_chunk;
 
@@ -82,11 +84,29 @@ module hzf_top_intake
   assign chunk_in_ready = reset_n & ~apply_pending & (occupancy < 8'(QUEUE_DEPTH));
 
   // chunks accepted and not yet sent, dropped or read from the queue
+  // after this cycle's releases, without and with an accepted chunk
+  always_comb begin
+    case (release_count)
+      2'd0: begin
+        occupancy_kept = occupancy;
+        occupancy_grown = occupancy + 8'd1;
+      end
+      2'd1: begin
+        occupancy_kept = occupancy - 8'd1;
+        occupancy_grown = occupancy;
+      end
+      default: begin
+        occupancy_kept = occupancy - 8'd2;
+        occupancy_grown = occupancy - 8'd1;
+      end
+    endcase
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       occupancy <= '0;
     end else begin
-      occupancy <= occupancy + 8'(accept) - 8'(release_count);
+      occupancy <= accept ? occupancy_grown : occupancy_kept;
     end
   end
 
diff --git a/rtl/hzf_top_output.sv b/rtl/hzf_top_output.sv
index 5fad8f1..79c7600 100644
--- a/rtl/hzf_top_output.sv
+++ b/rtl/hzf_top_output.sv
@@ -45,8 +45,19 @@ module hzf_top_output
   logic                   credit_pulse;
   logic [CREDIT_BITS-1:0] credit;
   logic                   credit_held;
+  logic                   credit_one;
+  logic                   credit_full;
   logic                   credit_taken;
   logic                   credit_added;
+  logic [CREDIT_BITS-1:0] credit_up;
+  logic [CREDIT_BITS-1:0] credit_down;
+  logic                   queue_nonempty;
+  logic                   queue_one;
+  logic                   queue_max;
+  logic [7:0]             queue_count_up;
+  logic [7:0]             queue_count_down;
+  logic [6:0]             write_pointer_up;
+  logic [6:0]             read_pointer_up;
 
   // edge 8 gather register
   always_ff @(posedge clk) begin
@@ -75,25 +86,46 @@ module hzf_top_output
   assign dropped_increment = removed_mask & {DIES{gather_valid}};
 
   // queue or bypass, oldest first
-  assign credit_held = credit != '0;
-  assign queue_empty = (queue_count == 8'd0) & ~read_pending;
+  assign queue_empty = ~queue_nonempty & ~read_pending;
   assign bypass = keep & queue_empty & credit_held;
   assign queue_write = keep & ~bypass;
-  assign queue_read = (queue_count != 8'd0) & credit_held;
+  assign queue_read = queue_nonempty & credit_held;
 
   assign gather_release = gather_valid & ~queue_write;
   assign release_count = 2'(gather_release) + 2'(queue_read);
 
+  // next counts formed ahead, chosen by the late write and read
+  assign queue_one = queue_count == 8'd1;
+  assign queue_max = &queue_count;
+  assign queue_count_up = queue_count + 8'd1;
+  assign queue_count_down = queue_count - 8'd1;
+  assign write_pointer_up = write_pointer + 7'd1;
+  assign read_pointer_up = read_pointer + 7'd1;
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       queue_count <= '0;
       write_pointer <= '0;
       read_pointer <= '0;
       read_pending <= 1'b0;
+      queue_nonempty <= 1'b0;
     end else begin
-      queue_count <= queue_count + 8'(queue_write) - 8'(queue_read);
-      write_pointer <= write_pointer + 7'(queue_write);
-      read_pointer <= read_pointer + 7'(queue_read);
+      case ({queue_write, queue_read})
+        2'b10: begin
+          queue_count <= queue_count_up;
+          queue_nonempty <= ~queue_max;
+        end
+        2'b01: begin
+          queue_count <= queue_count_down;
+          queue_nonempty <= ~queue_one;
+        end
+        default: begin
+          queue_count <= queue_count;
+          queue_nonempty <= queue_nonempty;
+        end
+      endcase
+      write_pointer <= queue_write ? write_pointer_up : write_pointer;
+      read_pointer <= queue_read ? read_pointer_up : read_pointer;
       read_pending <= queue_read;
     end
   end
@@ -124,16 +156,28 @@ module hzf_top_output
 
   // credits, taken when a chunk is committed to the output register
   assign credit_taken = bypass | queue_read;
-  assign credit_overflow = credit_pulse & (&credit) & ~credit_taken;
+  assign credit_one = credit == CREDIT_BITS'(1);
+  assign credit_full = &credit;
+  assign credit_overflow = credit_pulse & credit_full & ~credit_taken;
   assign credit_added = credit_pulse & ~credit_overflow;
+  assign credit_up = credit + CREDIT_BITS'(1);
+  assign credit_down = credit - CREDIT_BITS'(1);
 
+  // credit_held is registered as credit != 0, as queue_nonempty is as queue_count != 0. Each count moves by at most
+  // one each way, so the flag's next value follows from the present count's flags, and a take always finds it set.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       credit_pulse <= 1'b0;
       credit <= '0;
+      credit_held <= 1'b0;
     end else begin
       credit_pulse <= route_out_credit;
-      credit <= credit + CREDIT_BITS'(credit_added) - CREDIT_BITS'(credit_taken);
+      case ({credit_added, credit_taken})
+        2'b10: credit <= credit_up;
+        2'b01: credit <= credit_down;
+        default: credit <= credit;
+      endcase
+      credit_held <= credit_added | (credit_held & ~(credit_taken & credit_one));
     end
   end
 
