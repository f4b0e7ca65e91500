diff --git a/rtl/hzf_top.sv b/rtl/hzf_top.sv
index caaf0ac..a46b4a0 100644
--- a/rtl/hzf_top.sv
+++ b/rtl/hzf_top.sv
@@ -81,6 +81,7 @@ module hzf_top
   logic                       scan_en_b;
 
   logic                       filter_enable;
+  logic [DIES-1:0]            die_bypass;
   logic                       checker_written;
   logic                       register_reverse_z;
   logic [1:0]                 register_block_shift;
@@ -245,6 +246,7 @@ module hzf_top
     .dropped_count(dropped_count),
     .filter_enable(filter_enable),
     .reverse_z(register_reverse_z),
+    .die_bypass(die_bypass),
     .block_shift(register_block_shift),
     .die_map(register_die_map),
     .checker_written(checker_written),
@@ -271,6 +273,7 @@ module hzf_top
     .chunk_in_ready(chunk_in_ready),
     .chunk_in_data(chunk_in_data),
     .filter_enable(filter_enable),
+    .die_bypass(die_bypass),
     .register_reverse_z(register_reverse_z),
     .register_block_shift(register_block_shift),
     .register_die_map(register_die_map),
diff --git a/rtl/hzf_top_axi.sv b/rtl/hzf_top_axi.sv
index 0b06bb0..534d167 100644
--- a/rtl/hzf_top_axi.sv
+++ b/rtl/hzf_top_axi.sv
@@ -33,6 +33,7 @@ module hzf_top_axi
 
   output logic                  filter_enable,
   output logic                  reverse_z,
+  output logic [DIES-1:0]       die_bypass,
   output logic [1:0]            block_shift,
   output logic [7:0]            die_map,
   output logic                  checker_written,
@@ -42,7 +43,7 @@ module hzf_top_axi
   logic          write_address_full;
   logic [11:0]   write_address;
   logic          write_data_full;
-  logic [4:0]    write_data_low;
+  logic [7:0]    write_data_low;
   logic [7:0]    write_data_map;
   logic [1:0]    write_strobe;
   logic          write_go;
@@ -102,7 +103,7 @@ module hzf_top_axi
       write_address <= s_axi_awaddr;
     end
     if (s_axi_wvalid && s_axi_wready) begin
-      write_data_low <= s_axi_wdata[4:0];
+      write_data_low <= s_axi_wdata[7:0];
       write_data_map <= s_axi_wdata[15:8];
       write_strobe <= s_axi_wstrb[1:0];
     end
@@ -126,9 +127,11 @@ module hzf_top_axi
     if (!reset_n) begin
       filter_enable <= 1'b0;
       reverse_z <= 1'b0;
+      die_bypass <= '0;
     end else if (write_ctrl && write_strobe[0]) begin
       filter_enable <= write_data_low[0];
       reverse_z <= write_data_low[1];
+      die_bypass <= write_data_low[7:4];
     end
   end
 
@@ -211,7 +214,7 @@ module hzf_top_axi
     read_value = '0;
     read_mapped = 1'b1;
     case (read_address)
-      ADDR_CTRL: read_value = {30'd0, reverse_z, filter_enable};
+      ADDR_CTRL: read_value = {24'd0, die_bypass, 2'd0, reverse_z, filter_enable};
       ADDR_CHECKER: read_value = {16'd0, die_map, 6'd0, block_shift};
       ADDR_STATUS: read_value = {22'd0, checker_written, apply_pending, sweep_busy, store_valid};
       ADDR_ERROR: read_value = {27'd0, error_flags};
diff --git a/rtl/hzf_top_intake.sv b/rtl/hzf_top_intake.sv
index ce16ad4..1e5fb90 100644
--- a/rtl/hzf_top_intake.sv
+++ b/rtl/hzf_top_intake.sv
@@ -9,6 +9,7 @@ module hzf_top_intake
   input  logic [CHUNK_BITS-1:0]  chunk_in_data,
 
   input  logic                   filter_enable,
+  input  logic [DIES-1:0]        die_bypass,
   input  logic                   register_reverse_z,
   input  logic [1:0]             register_block_shift,
   input  logic [7:0]             register_die_map,
@@ -161,7 +162,7 @@ module hzf_top_intake
     end
   end
 
-  // every die keeps the chunk untested until the ownership is known
+  // every die keeps the chunk untested until the ownership is known, and a bypassed die gets no request
   assign route_mask = (reversed | ~applied_checker_written) ? '1 : owner_mask;
   assign test_requested = input_valid & filter_enable & applied_checker_written & ~reversed & (window_fit | region_fit);
 
@@ -172,7 +173,7 @@ module hzf_top_intake
       request_valid <= '0;
     end else begin
       descriptor_valid <= input_valid;
-      request_valid <= route_mask & {DIES{test_requested}};
+      request_valid <= route_mask & ~die_bypass & {DIES{test_requested}};
     end
   end
 
