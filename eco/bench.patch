diff --git a/model/hzf_model.sv b/model/hzf_model.sv
index 456c9ce..e2b400a 100644
--- a/model/hzf_model.sv
+++ b/model/hzf_model.sv
@@ -23,6 +23,7 @@ package hzf_model_pkg;
   localparam bit [7:0] DIE_MAP_DEFAULT = 8'he4;
   localparam bit [1:0] RESP_OKAY = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
+  localparam bit [7:0] CTRL_FIELDS = 8'hf3;
 
   typedef enum bit [1:0] {
     TEST_NONE,
@@ -33,6 +34,7 @@ package hzf_model_pkg;
   typedef struct packed {
     bit checker_written;
     bit filter_enable;
+    bit [3:0] die_bypass;
     bit reverse_z;
     bit [1:0] block_shift;
     bit [7:0] die_map;
@@ -124,6 +126,12 @@ package hzf_model_pkg;
     return TEST_NONE;
   endfunction
 
+  // dies sent a test request; a bypassed die gets none
+  function automatic bit [3:0] requests(config_t cfg, footprint_t fp, bit [3:0] mask);
+    if (test_kind(cfg, fp) == TEST_NONE) return 0;
+    return mask & ~cfg.die_bypass;
+  endfunction
+
   // ownership
 
   function automatic bit [1:0] phase(config_t cfg, int region_x, int region_y);
@@ -329,6 +337,7 @@ package hzf_model_pkg;
     function new();
       cfg.checker_written = 0;
       cfg.filter_enable = 0;
+      cfg.die_bypass = 0;
       cfg.reverse_z = 0;
       cfg.block_shift = 0;
       cfg.die_map = DIE_MAP_DEFAULT;
@@ -386,12 +395,14 @@ package hzf_model_pkg;
     function result_t evaluate(bit [119:0] chunk);
       result_t result;
       footprint_t fp;
+      bit [3:0] tested;
       fp = footprint(chunk);
       result.kind = test_kind(cfg, fp);
       result.route_mask = route_mask(cfg, fp);
+      tested = requests(cfg, fp, result.route_mask);
       result.removed = 0;
       for (int d = 0; d < DIES; d++) begin
-        if (result.route_mask[d] && result.kind != TEST_NONE) result.removed[d] = die_hides(d, fp, result.kind);
+        if (tested[d]) result.removed[d] = die_hides(d, fp, result.kind);
       end
       result.final_mask = result.route_mask & ~result.removed;
       result.dropped = result.final_mask == 0;
@@ -407,7 +418,7 @@ package hzf_model_pkg;
   endclass
 
   class register_model;
-    bit [1:0] ctrl;
+    bit [7:0] ctrl;
     bit [1:0] block_shift;
     bit [7:0] die_map;
     bit checker_written;
@@ -427,6 +438,7 @@ package hzf_model_pkg;
       config_t result;
       result.checker_written = checker_written;
       result.filter_enable = ctrl[0];
+      result.die_bypass = ctrl[7:4];
       result.reverse_z = ctrl[1];
       result.block_shift = block_shift;
       result.die_map = die_map;
@@ -460,8 +472,8 @@ package hzf_model_pkg;
       bit [31:0] next;
       if (!mapped(address) || !writable(address)) return RESP_SLVERR;
       if (address == ADDR_CTRL) begin
-        next = merge({30'b0, ctrl}, data, strobe);
-        ctrl = next[1:0];
+        next = merge({24'b0, ctrl}, data, strobe);
+        ctrl = next[7:0] & CTRL_FIELDS;
       end
       if (address == ADDR_CHECKER) begin
         next = merge({16'b0, die_map, 6'b0, block_shift}, data, strobe);
@@ -475,7 +487,7 @@ package hzf_model_pkg;
 
     function bit [31:0] read_static(bit [11:0] address);
       address[1:0] = 0;
-      if (address == ADDR_CTRL) return {30'b0, ctrl};
+      if (address == ADDR_CTRL) return {24'b0, ctrl};
       if (address == ADDR_CHECKER) return {16'b0, die_map, 6'b0, block_shift};
       return 0;
     endfunction
diff --git a/tb/hzf_bench_pkg.sv b/tb/hzf_bench_pkg.sv
index 3fa8158..912477b 100644
--- a/tb/hzf_bench_pkg.sv
+++ b/tb/hzf_bench_pkg.sv
@@ -13,11 +13,18 @@ package hzf_bench_pkg;
   localparam int DRAIN_CYCLES = 24;
   localparam int ERROR_STRETCH_CYCLES = 8;
 
+  typedef struct {
+    bit [31:0] chunk;
+    bit [3:0] requests;
+  } request_record_t;
+
   // filled by probes that some builds bind into the design
   int probe_failures = 0;
   bit scan_enable_probed = 0;
   int scan_enable_changes = 0;
   bit design_reset_done = 0;
+  bit requests_probed = 0;
+  request_record_t request_records[$];
 
   class random_source;
     bit [63:0] state;
diff --git a/tb/hzf_tb.sv b/tb/hzf_tb.sv
index 3768e11..9342c0b 100644
--- a/tb/hzf_tb.sv
+++ b/tb/hzf_tb.sv
@@ -196,6 +196,15 @@ module hzf_tb;
     always @(negedge link_clk[d]) sampled_link_ready[d] = link_ready[d];
   end
 
+  // the core edge at which s_axi_bvalid last rose, where the write loaded its register (W)
+  longint write_load_edge = -1;
+  logic bvalid_seen = 0;
+
+  always @(negedge core_clk) begin
+    if (s_axi_bvalid === 1'b1 && !bvalid_seen) write_load_edge = cycle - 1;
+    bvalid_seen = s_axi_bvalid === 1'b1;
+  end
+
   // run state
 
   string test_name = "workload";
@@ -253,6 +262,24 @@ module hzf_tb;
   int watched_edge = -1;
   longint counter_clear_lb = 0;
   longint counter_clear_ub = 0;
+  longint requests_checked = 0;
+
+  // chunks of the die_bypass cases, what became of them and the CTRL values that decode them
+  typedef struct {
+    bit [31:0] id;
+    bit [3:0] route;
+    bit hidden;
+    bit reversed;
+  } case_chunk_t;
+
+  bit tracking = 0;
+  case_chunk_t case_chunks[$];
+  longint taken_at [bit [31:0]];
+  bit [7:0] left_with [bit [31:0]];
+  longint ctrl_loads[$];
+  bit [7:0] ctrl_values[$];
+  int hidden_x [4];
+  int hidden_y [4];
 
   // router
   int router_buffers = 64;
@@ -485,6 +512,32 @@ module hzf_tb;
 
   // expected outcome, judged once every read of the chunk has happened
 
+  // The probe records the requests that each chunk sent to the partitions. Every configuration that can decode
+  // the chunk gives the dies that may get one, and those that all of them name must get one, unless a core reset
+  // cleared the request register under the chunk.
+  function automatic void check_requests(flight_t flight, bit [3:0] may, bit [3:0] must);
+    request_record_t record;
+    bit [31:0] id;
+    id = chunk_id(flight.chunk);
+    while (request_records.size() > 0 && request_records[0].chunk < id) begin
+      fail($sformatf("test requests recorded for chunk %0h, which the bench never took", request_records[0].chunk));
+      void'(request_records.pop_front());
+    end
+    if (request_records.size() == 0 || request_records[0].chunk != id) begin
+      fail($sformatf("no test requests recorded for chunk %0h", id));
+      return;
+    end
+    record = request_records.pop_front();
+    requests_checked++;
+    if ((record.requests & ~may) != 0) begin
+      fail($sformatf("chunk %0h sent test requests to dies %b, expected at most %b", id, record.requests, may));
+    end
+    if (flight.accepted >= core_reset_start && flight.accepted <= core_reset_start + 4) return;
+    if ((must & ~record.requests) != 0) begin
+      fail($sformatf("chunk %0h sent no test request to dies %b", id, must & ~record.requests));
+    end
+  endfunction
+
   function automatic expect_t judge_chunk(flight_t flight);
     expect_t result;
     config_t options[$];
@@ -493,6 +546,9 @@ module hzf_tb;
     verdict_t verdict;
     longint first;
     longint last;
+    bit [3:0] tested;
+    bit [3:0] may_request;
+    bit [3:0] must_request;
 
     first = flight.accepted + 1;
     last = flight.accepted + 7;
@@ -502,18 +558,24 @@ module hzf_tb;
     result.accepted = flight.accepted;
     result.options = 0;
     fp = footprint(flight.chunk);
+    may_request = 0;
+    must_request = 4'hf;
     foreach (options[i]) begin
       if (i >= 3) break;
       kind = test_kind(options[i], fp);
       result.route[i] = route_mask(options[i], fp);
+      tested = requests(options[i], fp, result.route[i]);
+      may_request |= tested;
+      must_request &= tested;
       for (int d = 0; d < 4; d++) begin
-        if (!result.route[i][d] || kind == TEST_NONE) continue;
+        if (!tested[d]) continue;
         verdict = trackers[d].judge(options[i], fp, kind, first, last);
         result.may[i][d] = verdict.any;
         result.must[i][d] = verdict.all;
       end
       result.options++;
     end
+    if (requests_probed) check_requests(flight, may_request, must_request);
     verdicts++;
     if (result.options == 1 && result.may[0] == result.must[0]) verdicts_exact++;
     else if (verbose) begin
@@ -594,6 +656,7 @@ module hzf_tb;
       outcome_removed.push_back(removed);
     end
     if (watched_chunk != 0 && chunk_id(e.chunk) == watched_chunk) watched_left = 1;
+    if (tracking) left_with[chunk_id(e.chunk)] = data[127:120];
     if (removed != 0) verdicts_removed++;
     chunks_out++;
     last_output_cycle = cycle;
@@ -645,6 +708,7 @@ module hzf_tb;
       end
       if (taken) begin
         if (watched_chunk != 0 && chunk_id(chunk_in_data) == watched_chunk) watched_edge = core_high_edges;
+        if (tracking) taken_at[chunk_id(chunk_in_data)] = now;
         flight.chunk = chunk_in_data;
         flight.accepted = now;
         flights.push_back(flight);
@@ -1029,17 +1093,25 @@ module hzf_tb;
 
   // register access with the model's expectation
 
-  function automatic void note_config(config_t previous, config_t after, longint lb, longint ub);
+  // With the load edge W known, filter_enable and die_bypass decode every chunk taken from W on and none before,
+  // so the change is placed exactly there. Without it (a register reset) it may land anywhere in the window.
+  function automatic void note_config(config_t previous, config_t after, longint lb, longint ub, longint load = -1);
     config_t middle;
     bit applied;
+    bit at_once;
     applied = applies(previous, after);
     if (previous == after) return;
-    if (applied && previous.filter_enable != after.filter_enable) begin
-      middle = previous;
-      middle.filter_enable = after.filter_enable;
-      configs.change(middle, lb, ub + 2);
+    middle = previous;
+    middle.filter_enable = after.filter_enable;
+    middle.die_bypass = after.die_bypass;
+    at_once = middle != previous;
+    if (at_once && load >= 0) begin
+      configs.change(middle, load + 1, load);
+      if (applied) configs.change(after, load + 1, ub + DRAIN_CYCLES);
+    end else begin
+      if (applied && at_once) configs.change(middle, lb, ub + 2);
+      configs.change(after, lb, ub + (applied ? DRAIN_CYCLES : 2));
     end
-    configs.change(after, lb, ub + (applied ? DRAIN_CYCLES : 2));
     if (applied) begin
       for (int d = 0; d < 4; d++) trackers[d].invalidate(lb, ub + DRAIN_CYCLES, 1);
     end
@@ -1054,7 +1126,7 @@ module hzf_tb;
     expected = registers.write(address, data, strobe);
     axi_write(address, data, strobe, resp, address_delay, data_delay, random.range(0, 2));
     if (resp !== expected) fail($sformatf("write of %08h to %03h answered %0d, expected %0d", data, address, resp, expected));
-    note_config(previous, registers.configuration(), write_taken - 1, write_ub);
+    note_config(previous, registers.configuration(), write_taken - 1, write_ub, write_load_edge >= write_lb ? write_load_edge : -1);
     if ({address[11:2], 2'b00} == ADDR_ERROR) begin
       for (int b = 0; b < 5; b++) begin
         if (strobe[0] && data[b]) begin
@@ -1203,8 +1275,9 @@ module hzf_tb;
         || next.checker_written != current.checker_written) begin
       write_register(ADDR_CHECKER, {16'b0, next.die_map, 6'b0, next.block_shift});
     end
-    if (next.filter_enable != current.filter_enable || next.reverse_z != current.reverse_z) begin
-      write_register(ADDR_CTRL, {30'b0, next.reverse_z, next.filter_enable});
+    if (next.filter_enable != current.filter_enable || next.reverse_z != current.reverse_z
+        || next.die_bypass != current.die_bypass) begin
+      write_register(ADDR_CTRL, {24'b0, next.die_bypass, 2'b0, next.reverse_z, next.filter_enable});
     end
     if (changes_ownership) begin
       wait_applied();
@@ -1493,6 +1566,7 @@ module hzf_tb;
   task automatic test_registers();
     bit [31:0] value;
     bit [31:0] previous;
+    bit [31:0] written;
     bit [1:0] resp;
     bit [1:0] read_resp;
     bit [11:0] unmapped [8];
@@ -1532,9 +1606,9 @@ module hzf_tb;
 
     note("read-write registers with strobes");
     write_register(ADDR_CTRL, 32'hffff_fffd);
-    expect_register(ADDR_CTRL, 1);
+    expect_register(ADDR_CTRL, 32'hf1);
     write_register(ADDR_CTRL, 32'h0000_0003, 4'b1110);
-    expect_register(ADDR_CTRL, 1);
+    expect_register(ADDR_CTRL, 32'hf1);
     write_register(ADDR_CTRL, 32'h0000_0002, 4'b0001, 1, 0);
     expect_register(ADDR_CTRL, 2);
     write_register(ADDR_CTRL, 32'h0000_0000, 4'b0000, 0, 2);
@@ -1573,6 +1647,39 @@ module hzf_tb;
     end
     write_register(ADDR_CTRL, 0);
 
+    note("die_bypass beside filter_enable, with unused bits and strobes");
+    for (int bits = 0; bits < 16; bits++) begin
+      write_register(ADDR_CTRL, {24'(random.next()), 4'(bits), 3'b110, 1'(bits % 2)});
+      expect_register(ADDR_CTRL, {24'b0, 4'(bits), 3'b000, 1'(bits % 2)});
+    end
+    write_register(ADDR_CTRL, 32'h0000_00a1);
+    expect_register(ADDR_CTRL, 32'ha1);
+    write_register(ADDR_CTRL, 32'h0000_0050, 4'b1110);
+    expect_register(ADDR_CTRL, 32'ha1);
+    write_register(ADDR_CTRL, 32'hffff_ff00, 4'b1110);
+    expect_register(ADDR_CTRL, 32'ha1);
+    write_register(ADDR_CTRL, 32'h0000_0050, 4'b0000, 0, 1);
+    expect_register(ADDR_CTRL, 32'ha1);
+    write_register(ADDR_CTRL, 32'hffff_ff50, 4'b0001, 1, 0);
+    expect_register(ADDR_CTRL, 32'h50);
+    write_register(ADDR_CTRL + 12'h2, 32'h0000_00f1);
+    expect_register(ADDR_CTRL, 32'h50);
+    for (int i = 0; i < 4; i++) begin
+      previous = registers.read_static(ADDR_CTRL);
+      written = {24'b0, i % 2 ? 4'(1 << i) : ~4'(1 << i), 4'(i % 2)};
+      void'(registers.write(ADDR_CTRL, written, 4'hf));
+      fork
+        axi_write(ADDR_CTRL, written, 4'hf, resp);
+        axi_read(ADDR_CTRL, value, read_resp);
+      join
+      if (resp != RESP_OKAY || read_resp != RESP_OKAY) fail("colliding register accesses answered SLVERR");
+      if (value != previous) fail($sformatf("read in the cycle of a write returned %08h, expected %08h", value, previous));
+      configs.change(registers.configuration(), write_lb, write_ub + 2);
+      expect_register(ADDR_CTRL, registers.read_static(ADDR_CTRL));
+    end
+    write_register(ADDR_CTRL, 0);
+    expect_register(ADDR_CTRL, 0);
+
     note("sticky error bits from real events, cleared by writing ones");
     cfg = random_config(1, 0);
     set_config(cfg);
@@ -2453,6 +2560,337 @@ module hzf_tb;
     finish_run();
   endtask
 
+  // die_bypass
+
+  task automatic send_region(int die, int region_x, int region_y);
+    bit [14:0] zmin;
+    bit [14:0] zmax;
+    zmin = configs.current().reverse_z ? 15'd31000 : 15'd0;
+    zmax = configs.current().reverse_z ? 15'd32767 : 15'd1000;
+    sources[die].region_zmin[region_x][region_y] = zmin;
+    sources[die].region_zmax[region_x][region_y] = zmax;
+    link_queue[die].push_back(region_message(region_x, region_y, zmin, zmax));
+  endtask
+
+  // one region of each die near in every tile and in its entry, and so is the region to its right, of another die
+  task automatic hide_regions();
+    config_t cfg;
+    bit used [32][16];
+    int index;
+    int rx;
+    int ry;
+    cfg = configs.current();
+    for (int x = 0; x < 32; x++) for (int y = 0; y < 16; y++) used[x][y] = 0;
+    for (int d = 0; d < 4; d++) begin
+      do begin
+        index = random.range(0, 127);
+        rx = sources[d].owned_x[index];
+        ry = sources[d].owned_y[index];
+      end while (rx == 31 || owner(cfg, rx + 1, ry) == d || used[rx][ry] || used[rx + 1][ry]);
+      used[rx][ry] = 1;
+      used[rx + 1][ry] = 1;
+      hidden_x[d] = rx;
+      hidden_y[d] = ry;
+      for (int x = rx; x <= rx + 1; x++) begin
+        for (int t = 0; t < 16; t++) send_tile(owner(cfg, x, ry), 4 * x + t % 4, 4 * ry + t / 4, 1);
+        send_region(owner(cfg, x, ry), x, ry);
+      end
+    end
+    settle_links();
+  endtask
+
+  function automatic int hidden_depth();
+    return configs.current().reverse_z ? 30000 : 2000;
+  endfunction
+
+  function automatic bit [119:0] hidden_tile_chunk(int die);
+    int tx;
+    int ty;
+    tx = 4 * hidden_x[die] + random.range(0, 3);
+    ty = 4 * hidden_y[die] + random.range(0, 3);
+    return chunk_at(32 * tx + 3, 32 * tx + 28, 32 * ty + 3, 32 * ty + 28, hidden_depth());
+  endfunction
+
+  function automatic void queue_case(bit [119:0] chunk, bit [3:0] route, bit hidden);
+    case_chunk_t entry;
+    entry.id = chunk_id(chunk);
+    entry.route = route;
+    entry.hidden = hidden;
+    entry.reversed = chunk[11:0] > chunk[23:12] || chunk[34:24] > chunk[45:35];
+    case_chunks.push_back(entry);
+    chunk_queue.push_back(chunk);
+  endfunction
+
+  // one tile, two tiles across the right edge, both whole regions, the near plane and reversed bounds
+  task automatic queue_case_chunks(int die);
+    bit [3:0] pair;
+    int rx;
+    int ry;
+    int z;
+    rx = hidden_x[die];
+    ry = hidden_y[die];
+    z = hidden_depth();
+    pair = 4'(1 << die) | 4'(1 << owner(configs.current(), rx + 1, ry));
+    queue_case(hidden_tile_chunk(die), 4'(1 << die), 1);
+    queue_case(chunk_at(32 * (4 * rx + 3) + 5, 32 * (4 * rx + 4) + 20, 128 * ry + 2, 128 * ry + 62, z), pair, 1);
+    queue_case(chunk_at(128 * rx, 128 * rx + 255, 128 * ry, 128 * ry + 127, z), pair, 1);
+    queue_case(chunk_at(128 * rx + 40, 128 * rx + 90, 128 * ry + 40, 128 * ry + 90, configs.current().reverse_z ? 32767 : 0),
+               4'(1 << die), 0);
+    queue_case(chunk_at(128 * rx + 90, 128 * rx + 40, 128 * ry, 128 * ry + 127, z), 4'hf, 0);
+  endtask
+
+  task automatic start_cases();
+    case_chunks.delete();
+    taken_at.delete();
+    left_with.delete();
+    ctrl_loads.delete();
+    ctrl_values.delete();
+    ctrl_loads.push_back(-1);
+    ctrl_values.push_back(registers.ctrl);
+    tracking = 1;
+  endtask
+
+  // reverse_z is kept, so that no write starts an apply
+  task automatic write_ctrl(bit [3:0] bypass, bit filter_enable);
+    write_register(ADDR_CTRL, {24'b0, bypass, 2'b0, registers.ctrl[1], filter_enable});
+    ctrl_loads.push_back(write_load_edge);
+    ctrl_values.push_back(registers.ctrl);
+  endtask
+
+  function automatic bit [7:0] ctrl_at(longint taken);
+    bit [7:0] result;
+    result = ctrl_values[0];
+    foreach (ctrl_loads[i]) if (ctrl_loads[i] <= taken) result = ctrl_values[i];
+    return result;
+  endfunction
+
+  // the edge as the offset from the nearest CTRL load at or after it, W-2 to W+1
+  function automatic string edge_name(longint taken);
+    longint load;
+    load = -1;
+    foreach (ctrl_loads[i]) if (ctrl_loads[i] <= taken + 2 && ctrl_loads[i] > load) load = ctrl_loads[i];
+    if (load < 0 || taken - load > 1) return $sformatf("cycle %0d", taken);
+    if (taken == load) return "W";
+    return $sformatf("W%s%0d", taken < load ? "-" : "+", taken < load ? load - taken : taken - load);
+  endfunction
+
+  // {removed, route mask}; a chunk whose mask ends empty is dropped
+  function automatic bit [7:0] case_fields(case_chunk_t entry, bit [7:0] ctrl, bit known);
+    bit [3:0] removed;
+    if (entry.reversed || !known) return 8'h0f;
+    if (!ctrl[0]) return {4'b0, entry.route};
+    removed = entry.hidden ? entry.route & ~ctrl[7:4] : 4'b0;
+    return {removed, entry.route & ~removed};
+  endfunction
+
+  function automatic string fields_name(bit [7:0] fields);
+    if (fields[3:0] == 0) return "dropped";
+    return $sformatf("mask %b removed %b", fields[3:0], fields[7:4]);
+  endfunction
+
+  // Strict: with the links quiet and the counters cleared beforehand, every case chunk leaves exactly as expected
+  // and the counters hold exactly these chunks. Otherwise random traffic shares the stores, and only the
+  // bypassed dies are judged here, the rest by the scoreboard.
+  task automatic check_cases(string name, bit strict, bit known = 1);
+    bit [31:0] kept [4];
+    bit [31:0] dropped [4];
+    bit [31:0] value;
+    bit [31:0] id;
+    bit [7:0] ctrl;
+    bit [7:0] expected;
+    bit [7:0] actual;
+    bit [3:0] bypassed;
+    tracking = 0;
+    for (int d = 0; d < 4; d++) begin
+      kept[d] = 0;
+      dropped[d] = 0;
+    end
+    foreach (case_chunks[i]) begin
+      id = case_chunks[i].id;
+      if (!taken_at.exists(id)) begin
+        fail($sformatf("%s: chunk %0h was never taken", name, id));
+        continue;
+      end
+      ctrl = ctrl_at(taken_at[id]);
+      expected = case_fields(case_chunks[i], ctrl, known);
+      actual = left_with.exists(id) ? left_with[id] : 8'h00;
+      if (strict && (expected[3:0] == 0 ? actual[3:0] != 0 : actual != expected)) begin
+        fail($sformatf("%s: chunk %0h on dies %b taken at %s under CTRL %02h left %s, expected %s", name, id,
+                       case_chunks[i].route, edge_name(taken_at[id]), ctrl, fields_name(actual), fields_name(expected)));
+      end
+      bypassed = (known && ctrl[0] && !case_chunks[i].reversed) ? case_chunks[i].route & ctrl[7:4] : 4'b0;
+      if (!strict && ((actual[3:0] & bypassed) != bypassed || (actual[7:4] & bypassed) != 0)) begin
+        fail($sformatf("%s: chunk %0h taken at %s with dies %b bypassed left %s", name, id, edge_name(taken_at[id]),
+                       bypassed, fields_name(actual)));
+      end
+      for (int d = 0; d < 4; d++) begin
+        if (expected[d]) kept[d]++;
+        if (expected[4 + d]) dropped[d]++;
+      end
+    end
+    if (!strict) return;
+    for (int d = 0; d < 4; d++) begin
+      read_register(ADDR_COUNTERS + 12'(8 * d), value);
+      if (value != kept[d]) fail($sformatf("%s: KEPT_%0d reads %0d, expected %0d", name, d, value, kept[d]));
+      read_register(ADDR_COUNTERS + 12'(8 * d + 4), value);
+      if (value != dropped[d]) fail($sformatf("%s: DROPPED_%0d reads %0d, expected %0d", name, d, value, dropped[d]));
+    end
+  endtask
+
+  // Hidden chunks of die 0 alone are taken at every core edge while CTRL is written, so that chunks are taken at
+  // W-2 and W-1, decoded in the write's own axi cycle, and at W and W+1.
+  task automatic load_edge_case(bit [3:0] bypass);
+    longint load;
+    bit found;
+    drain();
+    write_register(ADDR_COUNTER_CLEAR, 32'h1);
+    start_cases();
+    for (int i = 0; i < 32; i++) queue_case(hidden_tile_chunk(0), 4'b0001, 1);
+    write_ctrl(bypass, 1);
+    load = ctrl_loads[$];
+    wait_chunks();
+    drain();
+    for (longint at = load - 2; at <= load + 1; at++) begin
+      found = 0;
+      foreach (case_chunks[i]) if (taken_at.exists(case_chunks[i].id) && taken_at[case_chunks[i].id] == at) found = 1;
+      if (!found) fail($sformatf("no chunk taken at %s of the CTRL write", edge_name(at)));
+    end
+    check_cases($sformatf("die_bypass %b at W", bypass), 1);
+  endtask
+
+  // A write and a read of CTRL are offered from the first cycle after the register reset ends, as in
+  // axi_reset_then_access. The read must return the reset value and the write must land.
+  task automatic axi_reset_then_ctrl(bit [7:0] written);
+    config_t previous;
+    int taken [2];
+    fork
+      assert_axi_reset(AXI_RESET_CYCLES);
+      begin
+        wait_axi_reset_end();
+        s_axi_awaddr <= #(DRIVE) ADDR_CTRL;
+        s_axi_awvalid <= #(DRIVE) 1;
+        s_axi_wdata <= #(DRIVE) {24'b0, written};
+        s_axi_wstrb <= #(DRIVE) 4'hf;
+        s_axi_wvalid <= #(DRIVE) 1;
+        s_axi_araddr <= #(DRIVE) ADDR_CTRL;
+        s_axi_arvalid <= #(DRIVE) 1;
+        taken = '{-1, -1};
+        for (int i = 1; i < 20 && (taken[0] < 0 || taken[1] < 0); i++) begin
+          @(posedge axi_clk);
+          if (taken[0] < 0 && sampled_s_axi_awready === 1'b1 && sampled_s_axi_wready === 1'b1) begin
+            taken[0] = i + 1;
+            s_axi_awvalid <= #(DRIVE) 0;
+            s_axi_wvalid <= #(DRIVE) 0;
+          end
+          if (taken[1] < 0 && sampled_s_axi_arready === 1'b1) begin
+            taken[1] = i + 1;
+            s_axi_arvalid <= #(DRIVE) 0;
+          end
+        end
+      end
+    join
+    s_axi_bready <= #(DRIVE) 1;
+    s_axi_rready <= #(DRIVE) 1;
+    for (int i = 0; i < 20 && !(sampled_s_axi_bvalid === 1'b1 && sampled_s_axi_rvalid === 1'b1); i++) @(posedge axi_clk);
+    if (sampled_s_axi_bresp !== RESP_OKAY || sampled_s_axi_rresp !== RESP_OKAY || sampled_s_axi_rdata !== 32'h0) begin
+      fail($sformatf("CTRL accesses after the register reset answered %0d and %0d with %08h", sampled_s_axi_bresp,
+                     sampled_s_axi_rresp, sampled_s_axi_rdata));
+    end
+    @(posedge axi_clk);
+    s_axi_bready <= #(DRIVE) 0;
+    s_axi_rready <= #(DRIVE) 0;
+    if (taken[0] != 3 || taken[1] != 3) begin
+      fail($sformatf("CTRL write and read after the register reset taken at the axi edges %0d and %0d after it",
+                     taken[0], taken[1]));
+    end
+    previous = registers.configuration();
+    void'(registers.write(ADDR_CTRL, {24'b0, written}, 4'hf));
+    note_config(previous, registers.configuration(), write_load_edge - 2, write_load_edge + 2, write_load_edge);
+    expect_register(ADDR_CTRL, {24'b0, written & CTRL_FIELDS});
+  endtask
+
+  task automatic die_bypass_cases();
+    config_t cfg;
+    bit [3:0] bypass;
+    note("die_bypass: a hidden region on every die beside a hidden region of another die");
+    for (int d = 0; d < 4; d++) link_traffic[d] = 0;
+    drain();
+    cfg = registers.configuration();
+    cfg.filter_enable = 1;
+    cfg.die_bypass = 0;
+    set_config(cfg);
+    wait_store_valid();
+    wait_cycles(SWEEP_WORDS + 60);
+    hide_regions();
+
+    note("no die bypassed, then each die alone");
+    write_register(ADDR_COUNTER_CLEAR, 32'h1);
+    start_cases();
+    for (int step = 0; step < 5; step++) begin
+      write_ctrl(step == 0 ? 4'b0000 : 4'(1 << (step - 1)), 1);
+      for (int d = 0; d < 4; d++) queue_case_chunks(d);
+      wait_chunks();
+    end
+    drain();
+    check_cases("each die alone", 1);
+
+    note("all four bypassed, then bypass with the filter disabled");
+    write_register(ADDR_COUNTER_CLEAR, 32'h1);
+    start_cases();
+    for (int step = 0; step < 4; step++) begin
+      case (step)
+        0: write_ctrl(4'b1111, 1);
+        1: write_ctrl(4'b0101, 0);
+        2: write_ctrl(4'b1111, 0);
+        default: write_ctrl(4'b1010, 1);
+      endcase
+      for (int d = 0; d < 4; d++) queue_case_chunks(d);
+      wait_chunks();
+    end
+    drain();
+    check_cases("all four and filter disabled", 1);
+
+    note("a CTRL write that sets and one that clears die_bypass[0] among chunks hidden on die 0");
+    write_ctrl(4'b0000, 1);
+    load_edge_case(4'b0001);
+    load_edge_case(4'b0000);
+
+    note("each die bypassed alone in mid-traffic, then all four, then none");
+    start_cases();
+    traffic_on();
+    wait_cycles(100);
+    for (int step = 0; step < 6; step++) begin
+      bypass = step < 4 ? 4'(1 << step) : step == 4 ? 4'b1111 : 4'b0000;
+      write_ctrl(bypass, 1);
+      for (int d = 0; d < 4; d++) queue_case_chunks(d);
+      wait_cycles(120);
+    end
+    for (int d = 0; d < 4; d++) link_traffic[d] = 0;
+    drain();
+    settle_links();
+    check_cases("mid-traffic", 0);
+    if (requests_probed) note($sformatf("test requests of %0d chunks checked at the partition ports", requests_checked));
+    else note("the partitions' request ports are not observed in this build");
+
+    note("a CTRL access in the first cycle after a register reset, with die_bypass set before it");
+    write_ctrl(4'b1010, 1);
+    expect_register(ADDR_CTRL, {24'b0, registers.ctrl});
+    pause_links();
+    axi_reset_then_ctrl(8'h51);
+    wait_applied();
+
+    note("ownership unknown after the register reset, whatever filter_enable and die_bypass hold");
+    write_register(ADDR_COUNTER_CLEAR, 32'h1);
+    start_cases();
+    for (int step = 0; step < 5; step++) begin
+      if (step > 0) write_ctrl(step % 2 ? 4'b0000 : 4'b1111, step > 2);
+      for (int d = 0; d < 4; d++) queue_case_chunks(d);
+      wait_chunks();
+    end
+    drain();
+    check_cases("ownership unknown", 1, 0);
+  endtask
+
   task automatic test_config();
     config_t cfg;
     config_t next;
@@ -2500,6 +2938,7 @@ module hzf_tb;
     wait_store_valid();
     wait_cycles(300);
     read_status(status);
+    die_bypass_cases();
     for (int d = 0; d < 4; d++) link_traffic[d] = 0;
     finish_run();
   endtask
@@ -2956,8 +3395,9 @@ module hzf_tb;
     if (cfg.block_shift != current.block_shift || cfg.die_map != current.die_map || !current.checker_written) begin
       write_register(ADDR_CHECKER, {16'b0, cfg.die_map, 6'b0, cfg.block_shift});
     end
-    if (cfg.filter_enable != current.filter_enable || cfg.reverse_z != current.reverse_z) begin
-      write_register(ADDR_CTRL, {30'b0, cfg.reverse_z, cfg.filter_enable});
+    if (cfg.filter_enable != current.filter_enable || cfg.reverse_z != current.reverse_z
+        || cfg.die_bypass != current.die_bypass) begin
+      write_register(ADDR_CTRL, {24'b0, cfg.die_bypass, 2'b0, cfg.reverse_z, cfg.filter_enable});
     end
     for (int i = 0; i < 50; i++) begin
       read_register(ADDR_STATUS, status);
diff --git a/tb/tb.mk b/tb/tb.mk
index 7783281..e5cfe13 100644
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -4,7 +4,8 @@ BENCH_DIR := build/bench
 BENCH_THREADS ?= 4
 BENCH_SEED ?= 1
 BENCH_RTL := rtl/hzf_pkg.sv $(filter-out rtl/hzf_pkg.sv,$(sort $(wildcard rtl/*.sv))) macros/fakeregfile_128x64.v
-BENCH_FILES := tb/cells/ICGx1_ASAP7_75t_R.sv model/hzf_model.sv tb/hzf_bench_pkg.sv tb/hzf_tb.sv tb/hzf_scan_enable_check.sv tb/hzf_macro_check.sv
+BENCH_FILES := tb/cells/ICGx1_ASAP7_75t_R.sv model/hzf_model.sv tb/hzf_bench_pkg.sv tb/hzf_tb.sv tb/hzf_scan_enable_check.sv tb/hzf_macro_check.sv \
+  tb/hzf_request_check.sv
 BENCH_RUNS := workload registers footprints clears resets config link_errors credits counterexamples scan
 BENCH_SEEDED := clears:2 footprints:4
 BENCH_RANDOM := resets:3 resets:5
diff --git a/tb/hzf_request_check.sv b/tb/hzf_request_check.sv
new file mode 100644
index 0000000..a78a6c6
--- /dev/null
+++ b/tb/hzf_request_check.sv
@@ -0,0 +1,69 @@
+`timescale 1ns/1ps
+
+module hzf_request_check (
+  input logic        core_clk,
+  input logic        core_rst_n,
+  input logic        chunk_in_valid,
+  input logic        chunk_in_ready,
+  input logic [31:0] chunk_sequence,
+  input logic [3:0]  req_valid
+);
+
+  import hzf_bench_pkg::*;
+
+  typedef struct {
+    bit taken;
+    bit [31:0] chunk;
+  } stage_t;
+
+  stage_t stages [2];
+  logic taken_sample = 0;
+  logic [31:0] chunk_sample = 0;
+  logic [3:0] request_sample = 0;
+  int high_edges = 0;
+  string where = $sformatf("%m");
+
+  initial requests_probed = 1;
+
+  function automatic void report(string message);
+    probe_failures++;
+    if (probe_failures <= 10) $display("BENCH FAIL: %s: %s (%0t)", where, message, $realtime);
+  endfunction
+
+  // ports as the flops see them, half a cycle before the edge
+  always @(negedge core_clk) begin
+    taken_sample = chunk_in_valid === 1'b1 && chunk_in_ready === 1'b1;
+    chunk_sample = chunk_sequence;
+    request_sample = req_valid;
+  end
+
+  // A chunk taken at edge n is decoded into the request register at n + 1, which the partitions capture at n + 2.
+  // The bench judges each record against the configurations that can decode the chunk.
+  always @(posedge core_clk) begin
+    request_record_t record;
+    if (core_rst_n === 1'b1) high_edges++;
+    else high_edges = 0;
+    if (stages[1].taken) begin
+      if ($isunknown(request_sample)) report($sformatf("unknown test requests %b for chunk %0h", request_sample, stages[1].chunk));
+      record.chunk = stages[1].chunk;
+      record.requests = request_sample;
+      request_records.push_back(record);
+    end else if (design_reset_done && high_edges > 4 && request_sample !== 4'b0000) begin
+      report($sformatf("test requests %b without a chunk", request_sample));
+    end
+    stages[1] = stages[0];
+    stages[0].taken = taken_sample;
+    stages[0].chunk = chunk_sample;
+  end
+
+endmodule
+
+// Only the project's own builds list this file, since the sign-off bench must not reach inside the design.
+bind hzf_top hzf_request_check u_request_check (
+  .core_clk(core_clk),
+  .core_rst_n(core_rst_n),
+  .chunk_in_valid(chunk_in_valid),
+  .chunk_in_ready(chunk_in_ready),
+  .chunk_sequence(chunk_in_data[100:69]),
+  .req_valid({u_part3.req_valid, u_part2.req_valid, u_part1.req_valid, u_part0.req_valid})
+);
