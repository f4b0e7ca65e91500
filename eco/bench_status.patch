diff -ru a/model/hzf_model.sv b/model/hzf_model.sv
--- a/model/hzf_model.sv
+++ b/model/hzf_model.sv
@@ -24,6 +24,11 @@
   localparam bit [1:0] RESP_OKAY = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
   localparam bit [7:0] CTRL_FIELDS = 8'hf3;
+  localparam int STATUS_IDLE = 10;
+  localparam int STATUS_IDLE_PRESENT = 11;
+
+  // input register (edge 0) to gather register (edge 8)
+  localparam int PIPELINE_CYCLES = 9;
 
   typedef enum bit [1:0] {
     TEST_NONE,
@@ -417,6 +422,68 @@
     endfunction
   endclass
 
+  // cycles are named by the core edge that ends them
+  typedef struct packed {
+    longint first;
+    longint last;
+  } span_t;
+
+  // STATUS idle: no chunk from the input register to the gather register, none in the output queue and no queue
+  // read in flight
+  class idle_model;
+    span_t busy[$];
+    span_t unknown[$];
+    longint clears[$];
+
+    // a chunk taken at edge n is in the pipeline in cycles n + 1 to n + 9
+    function void taken(longint at);
+      busy.push_back('{at + 1, at + PIPELINE_CYCLES});
+    endfunction
+
+    // a chunk that reached the output register at edge l later than n + 9 waited in the queue until then
+    function void routed(longint accepted, longint load_edge);
+      if (load_edge > accepted + PIPELINE_CYCLES) busy.push_back('{accepted + PIPELINE_CYCLES + 1, load_edge});
+    endfunction
+
+    // The core reset clears both terms at its clear edge. Chunks taken from oldest on may have been queued before
+    // it and leave no output edge, so their queue time is unknown.
+    function void core_reset(longint clear_edge, longint oldest);
+      clears.push_back(clear_edge);
+      if (oldest + PIPELINE_CYCLES < clear_edge) unknown.push_back('{oldest + PIPELINE_CYCLES + 1, clear_edge});
+    endfunction
+
+    function bit cleared(longint first, longint at);
+      foreach (clears[i]) begin
+        if (clears[i] >= first - 1 && clears[i] < at) return 1;
+      end
+      return 0;
+    endfunction
+
+    function bit idle(longint at, output bit known);
+      known = 1;
+      foreach (busy[i]) begin
+        if (at >= busy[i].first && at <= busy[i].last && !cleared(busy[i].first, at)) return 0;
+      end
+      foreach (unknown[i]) begin
+        if (at >= unknown[i].first && at <= unknown[i].last) known = 0;
+      end
+      return 1;
+    endfunction
+
+    function void forget(longint limit);
+      span_t kept[$];
+      foreach (busy[i]) begin
+        if (busy[i].last >= limit) kept.push_back(busy[i]);
+      end
+      busy = kept;
+      kept = {};
+      foreach (unknown[i]) begin
+        if (unknown[i].last >= limit) kept.push_back(unknown[i]);
+      end
+      unknown = kept;
+    endfunction
+  endclass
+
   class register_model;
     bit [7:0] ctrl;
     bit [1:0] block_shift;
diff -ru a/tb/hzf_tb.sv b/tb/hzf_tb.sv
--- a/tb/hzf_tb.sv
+++ b/tb/hzf_tb.sv
@@ -16,6 +16,9 @@
   localparam int CREDIT_LIMIT = 255;
   localparam int AXI_TIMEOUT_CYCLES = 400;
 
+  // the synchronized core reset clears the core's registers at the third core edge after core_rst_n falls
+  localparam int CORE_CLEAR_EDGES = 3;
+
   // inputs change this long after the edge that samples them
   localparam realtime DRIVE = 0.1;
 
@@ -226,6 +229,7 @@
   die_source sources[4];
   config_history configs;
   register_model registers;
+  idle_model idle;
 
   // chunk source, with the number of the last clear that the front end issued
   bit chunk_stream = 0;
@@ -333,6 +337,18 @@
   longint read_lb = 0;
   longint read_ub = 0;
 
+  // STATUS idle reads, by the core edge at which their address was taken, judged once no chunk that was taken
+  // before that edge can still be in the queue
+  typedef struct packed {
+    longint at;
+    bit value;
+  } idle_read_t;
+
+  longint read_address_edge = -1;
+  idle_read_t idle_reads[$];
+  int idle_checked = 0;
+  int idle_unknown = 0;
+
   function automatic void note(string message);
     $display("cycle %0d: %s", cycle, message);
   endfunction
@@ -660,6 +676,7 @@
     if (removed != 0) verdicts_removed++;
     chunks_out++;
     last_output_cycle = cycle;
+    idle.routed(e.accepted, cycle - 1);
     count_outcome(e.accepted, kept, removed);
     latency = int'(cycle - 1 - e.accepted);
     if (latency_probe) begin
@@ -712,6 +729,7 @@
         flight.chunk = chunk_in_data;
         flight.accepted = now;
         flights.push_back(flight);
+        idle.taken(now);
         chunks_accepted++;
         if (now - last_accept_cycle > longest_accept_gap) longest_accept_gap = int'(now - last_accept_cycle);
         last_accept_cycle = now;
@@ -774,6 +792,9 @@
       end else begin
         credit_pulse <= #(DRIVE) 0;
       end
+
+      judge_idle(oldest_open() + PIPELINE_CYCLES < now ? oldest_open() + PIPELINE_CYCLES : now - 1);
+      if (now % 256 == 0 && idle_reads.size() == 0) idle.forget(now - 64);
     end
   end
 
@@ -1022,6 +1043,10 @@
     end
   end
 
+  always @(posedge axi_clk) begin
+    if (started && !scan_run && s_axi_arvalid === 1'b1 && sampled_s_axi_arready === 1'b1) read_address_edge = cycle;
+  end
+
   task automatic wait_cycles(int count);
     repeat (count) @(posedge core_clk);
   endtask
@@ -1165,7 +1190,8 @@
   function automatic void check_status(bit [31:0] value, longint lb, longint ub);
     bit can_be_valid;
     bit can_be_invalid;
-    if (value[31:10] != 0) fail($sformatf("STATUS unused bits set: %08h", value));
+    if (value[31:12] != 0) fail($sformatf("STATUS unused bits set: %08h", value));
+    if (!value[STATUS_IDLE_PRESENT]) fail($sformatf("STATUS idle_present reads 0: %08h", value));
     if (value[9] != registers.checker_written) begin
       if (status_written_wrong++ == 0) begin
         fail($sformatf("STATUS checker_written reads %0d, expected %0d", value[9], registers.checker_written));
@@ -1187,8 +1213,38 @@
   task automatic read_status(output bit [31:0] value);
     read_register(ADDR_STATUS, value);
     check_status(value, read_lb, read_ub);
+    if (read_address_edge >= read_lb) idle_reads.push_back('{read_address_edge, value[STATUS_IDLE]});
   endtask
 
+  function automatic longint oldest_open();
+    if (expects.size() > 0) return expects[0].accepted;
+    if (flights.size() > 0) return flights[0].accepted;
+    return NEVER - PIPELINE_CYCLES;
+  endfunction
+
+  function automatic void judge_idle(longint settled);
+    idle_read_t waiting[$];
+    bit known;
+    bit expected;
+    foreach (idle_reads[i]) begin
+      if (idle_reads[i].at > settled) begin
+        waiting.push_back(idle_reads[i]);
+        continue;
+      end
+      expected = idle.idle(idle_reads[i].at, known);
+      if (!known) begin
+        idle_unknown++;
+      end else begin
+        idle_checked++;
+        if (idle_reads[i].value != expected) begin
+          fail($sformatf("STATUS idle reads %0d for the core cycle that ends at edge %0d, expected %0d", idle_reads[i].value,
+                         idle_reads[i].at, expected));
+        end
+      end
+    end
+    idle_reads = waiting;
+  endfunction
+
   function automatic bit error_expected(int bit_index, longint event_lb, longint event_ub, longint read_lb_cycle,
                                         output bit known);
     known = 1;
@@ -1324,6 +1380,7 @@
     @(posedge core_clk);
     core_rst_n <= #(DRIVE) 0;
     lb = cycle;
+    idle.core_reset(lb + CORE_CLEAR_EDGES, oldest_open());
     core_in_reset = 1;
     core_reset_start = lb;
     core_reset_time = $realtime;
@@ -1481,6 +1538,9 @@
     drain();
     check_counters();
     if (check_errors) check_error_register();
+    judge_idle(cycle);
+    if (idle_reads.size() > 0) fail($sformatf("%0d STATUS idle reads left unjudged", idle_reads.size()));
+    $display("STATUS idle judged on %0d reads, %0d more in a core reset", idle_checked, idle_unknown);
     $display("chunks in %0d out %0d dropped %0d, verdicts %0d exact %0d, removals %0d, link messages %0d %0d %0d %0d",
              chunks_accepted, chunks_out, chunks_dropped, verdicts, verdicts_exact, verdicts_removed,
              trackers[0].accepted, trackers[1].accepted, trackers[2].accepted, trackers[3].accepted);
@@ -1578,7 +1638,7 @@
     expect_register(ADDR_CTRL, 0);
     expect_register(ADDR_CHECKER, 32'h0000_e400);
     read_status(value);
-    if (value != 0) fail($sformatf("STATUS after reset is %08h", value));
+    if (value != 32'h0000_0c00) fail($sformatf("STATUS after reset is %08h", value));
     expect_register(ADDR_ERROR, 0);
     expect_register(ADDR_COUNTER_CLEAR, 0);
     for (int i = 0; i < 8; i++) expect_register(ADDR_COUNTERS + 12'(4 * i), 0);
@@ -1591,6 +1651,11 @@
     write_register(ADDR_CHECKER, 32'h0000_e400, 4'b0010);
     wait_applied();
 
+    note("core reset alone, CHECKER kept written and the core idle");
+    assert_core_reset(CORE_RESET_CYCLES);
+    read_status(value);
+    if (value != 32'h0000_0e00) fail($sformatf("STATUS after a core reset alone is %08h", value));
+
     note("unmapped addresses and read-only registers");
     unmapped = '{12'h014, 12'h018, 12'h01c, 12'h040, 12'h044, 12'h100, 12'h7fc, 12'hffc};
     foreach (unmapped[i]) begin
@@ -1710,6 +1775,7 @@
     for (int d = 0; d < 4; d++) link_traffic[d] = 1;
     chunk_stream = 1;
     wait_cycles(200);
+    read_status(value);
     for (int i = 0; i < 6; i++) begin
       wait_cycles(random.range(20, 90));
       write_register(ADDR_COUNTER_CLEAR, 32'h1);
@@ -3049,6 +3115,56 @@
     wait_cycles(200);
   endtask
 
+  // Each round reads STATUS as one chunk enters the empty queue without credits (edge n + 9 for a chunk taken at
+  // edge n), while it waits, as one credit lets it leave (output edge l) and after that. The rounds shift the chunk
+  // and the credit against the axi clock, so that read addresses are taken at both core edges of an axi cycle:
+  // n + 9 and n + 10, l and l + 1. The chunk, the credit and each read are started DRIVE after an edge, so that no
+  // simulator's order of processes at the edge moves them.
+  task automatic idle_queue_cases();
+    bit [31:0] value;
+    bit [1:0] entry_edges;
+    bit [1:0] drain_edges;
+    longint offset;
+    router_hold = 1;
+    for (int i = 0; i < 400 && router_granted > 0; i++) begin
+      chunk_queue.push_back(near_chunk());
+      wait_cycles(LATENCY_CYCLES + 4);
+    end
+    wait_cycles(20);
+    entry_edges = 0;
+    drain_edges = 0;
+    for (int round = 0; round < 8; round++) begin
+      @(posedge axi_clk);
+      wait_cycles(round % 2);
+      #(DRIVE);
+      chunk_queue.push_back(near_chunk());
+      wait_cycles(6 + round / 2);
+      #(DRIVE);
+      read_status(value);
+      offset = read_address_edge - last_accept_cycle;
+      if (offset == PIPELINE_CYCLES || offset == PIPELINE_CYCLES + 1) entry_edges[offset - PIPELINE_CYCLES] = 1;
+      wait_cycles(LATENCY_CYCLES + 4);
+      read_status(value);
+
+      @(posedge axi_clk);
+      wait_cycles(round % 2);
+      #(DRIVE);
+      router_buffers++;
+      router_extra = 1;
+      wait_cycles(round / 2);
+      #(DRIVE);
+      read_status(value);
+      offset = read_address_edge - (last_output_cycle - 1);
+      if (offset == 0 || offset == 1) drain_edges[offset] = 1;
+      wait_cycles(4);
+      read_status(value);
+    end
+    if (entry_edges != 2'b11) fail($sformatf("STATUS idle read at the queue entry edges %b of n + 9, n + 10", entry_edges));
+    if (drain_edges != 2'b11) fail($sformatf("STATUS idle read at the queue drain edges %b of l, l + 1", drain_edges));
+    router_hold = 0;
+    wait_cycles(100);
+  endtask
+
   task automatic test_credits();
     longint out_before;
     longint accepted_before;
@@ -3076,6 +3192,7 @@
     note("back-pressure from a slow router");
     router_drain_percent = 12;
     wait_cycles(1200);
+    repeat (2) read_status(value);
     router_drain_percent = 100;
 
     note("bursts of credits, so that chunks alternate between bypass and queue");
@@ -3089,6 +3206,9 @@
     note("the last queued chunk leaves on a credit while the next one reaches the output stage");
     queue_then_bypass();
 
+    note("STATUS idle as a chunk enters the queue without credits, waits there and leaves");
+    idle_queue_cases();
+
     note("two credits, each returned in the cycle its chunk leaves, keep the output busy");
     router_buffers = 2;
     assert_core_reset(CORE_RESET_CYCLES);
@@ -3554,6 +3674,7 @@
     random = new(seed64);
     configs = new();
     registers = new();
+    idle = new();
     exact = new();
     for (int d = 0; d < 4; d++) begin
       trackers[d] = new(d);
