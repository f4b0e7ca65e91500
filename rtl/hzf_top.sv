module hzf_top
  import hzf_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   chunk_in_valid,
  output logic                   chunk_in_ready,
  input  logic [CHUNK_BITS-1:0]  chunk_in_data,

  output logic                   route_out_valid,
  output logic [ROUTED_BITS-1:0] route_out_data,
  input  logic                   route_out_credit,
  output logic                   route_out_up,

  input  logic                   axi_clk,
  input  logic                   axi_rst_n,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  input  logic                   link0_clk,
  input  logic                   link0_rst_n,
  input  logic                   link0_valid,
  output logic                   link0_ready,
  input  logic [LINK_BITS-1:0]   link0_data,

  input  logic                   link1_clk,
  input  logic                   link1_rst_n,
  input  logic                   link1_valid,
  output logic                   link1_ready,
  input  logic [LINK_BITS-1:0]   link1_data,

  input  logic                   link2_clk,
  input  logic                   link2_rst_n,
  input  logic                   link2_valid,
  output logic                   link2_ready,
  input  logic [LINK_BITS-1:0]   link2_data,

  input  logic                   link3_clk,
  input  logic                   link3_rst_n,
  input  logic                   link3_valid,
  output logic                   link3_ready,
  input  logic [LINK_BITS-1:0]   link3_data,

  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [37:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [37:0]            scan_out
);

  localparam int DESCRIPTOR_BITS = DIES + CHUNK_BITS;
  localparam int DELAY_STAGES_A = 4;
  localparam int DELAY_STAGES_B = PART_LATENCY - DELAY_STAGES_A;

  logic                       scan_clk_inverted;
  logic                       core_clk_a;
  logic                       core_clk_b;
  logic                       axi_clk_a;
  logic [DIES-1:0]            part_link_clk;
  logic                       core_reset_n;
  logic                       axi_reset_n;
  logic                       scan_en_a;
  logic                       scan_en_b;

  logic                       filter_enable;
  logic                       checker_written;
  logic                       register_reverse_z;
  logic [1:0]                 register_block_shift;
  logic [7:0]                 register_die_map;
  logic                       counter_clear;
  logic                       apply_pending;
  logic                       applied_reverse_z;
  logic [1:0]                 applied_block_shift;
  logic [7:0]                 applied_die_map;
  logic                       applied_checker_written;
  logic                       invalidate;

  logic [DIES-1:0]            request_valid;
  logic                       request_window;
  logic [TILE_X_BITS-1:0]     request_tile_x_min;
  logic [TILE_X_BITS-1:0]     request_tile_x_max;
  logic [TILE_Y_BITS-1:0]     request_tile_y_min;
  logic [TILE_Y_BITS-1:0]     request_tile_y_max;
  logic [DEPTH_BITS-1:0]      request_z_near;
  logic [CLEAR_NUMBER_BITS-1:0] request_clear_number;
  logic [DIES-1:0]            part_hidden;
  logic [DIES-1:0]            store_valid;
  logic [DIES-1:0]            sweep_busy;
  logic [DIES-1:0]            link_error;
  logic [DIES-1:0]            link_error_reported;

  logic [DIES-1:0]            part_link_ready;
  logic [DIES-1:0]            part_link_valid;
  logic [DIES-1:0][LINK_BITS-1:0] part_link_data;

  logic                       spine_valid;
  logic [DESCRIPTOR_BITS-1:0] spine_descriptor;
  logic                       middle_valid;
  logic [DESCRIPTOR_BITS-1:0] middle_descriptor;
  logic                       east_valid;
  logic [DESCRIPTOR_BITS-1:0] east_descriptor;
  logic                       delay_busy_a;
  logic                       delay_busy_b;
  logic                       gather_valid;
  logic                       downstream_busy;
  logic [1:0]                 release_count;

  logic [DIES-1:0]            kept_increment;
  logic [DIES-1:0]            dropped_increment;
  logic                       credit_overflow;
  logic [DIES:0]              error_events;
  logic [DIES-1:0][31:0]      kept_count;
  logic [DIES-1:0][31:0]      dropped_count;

  // test clocks, group B on the inverted scan clock
  hzf_clock_inverter u_clock_inverter_scan (
    .clk_in(scan_clk),
    .clk_out(scan_clk_inverted)
  );

  hzf_clock_mux u_clock_mux_core_a (
    .func_clk(core_clk),
    .test_clk(scan_clk),
    .select_test(test_mode),
    .clk_out(core_clk_a)
  );

  hzf_clock_mux u_clock_mux_core_b (
    .func_clk(core_clk),
    .test_clk(scan_clk_inverted),
    .select_test(test_mode),
    .clk_out(core_clk_b)
  );

  hzf_clock_mux u_clock_mux_axi (
    .func_clk(axi_clk),
    .test_clk(scan_clk),
    .select_test(test_mode),
    .clk_out(axi_clk_a)
  );

  hzf_clock_mux u_clock_mux_link0 (
    .func_clk(link0_clk),
    .test_clk(scan_clk),
    .select_test(test_mode),
    .clk_out(part_link_clk[0])
  );

  hzf_clock_mux u_clock_mux_link1 (
    .func_clk(link1_clk),
    .test_clk(scan_clk_inverted),
    .select_test(test_mode),
    .clk_out(part_link_clk[1])
  );

  hzf_clock_mux u_clock_mux_link2 (
    .func_clk(link2_clk),
    .test_clk(scan_clk),
    .select_test(test_mode),
    .clk_out(part_link_clk[2])
  );

  hzf_clock_mux u_clock_mux_link3 (
    .func_clk(link3_clk),
    .test_clk(scan_clk_inverted),
    .select_test(test_mode),
    .clk_out(part_link_clk[3])
  );

  // reset synchronizers, link resets are synchronized in the partitions
  hzf_reset_sync u_core_reset_sync (
    .clk(core_clk_a),
    .test_mode(test_mode),
    .reset_n_in(core_rst_n),
    .reset_n_out(core_reset_n)
  );

  hzf_reset_sync u_axi_reset_sync (
    .clk(axi_clk_a),
    .test_mode(test_mode),
    .reset_n_in(axi_rst_n),
    .reset_n_out(axi_reset_n)
  );

  // scan enable per group
  hzf_top_scan_enable u_scan_enable_a (
    .clk(core_clk_a),
    .test_mode(test_mode),
    .scan_en_in(scan_en),
    .scan_en_out(scan_en_a)
  );

  // group B follows group A half a scan clock later, as its scan data do
  hzf_top_scan_enable u_scan_enable_b (
    .clk(core_clk_b),
    .test_mode(test_mode),
    .scan_en_in(scan_en_a),
    .scan_en_out(scan_en_b)
  );

  // register slave
  hzf_top_axi u_axi (
    .clk(axi_clk_a),
    .reset_n(axi_reset_n),
    .pin_reset_n(axi_rst_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .store_valid(store_valid),
    .sweep_busy(sweep_busy),
    .apply_pending(apply_pending),
    .error_events(error_events),
    .kept_count(kept_count),
    .dropped_count(dropped_count),
    .filter_enable(filter_enable),
    .reverse_z(register_reverse_z),
    .block_shift(register_block_shift),
    .die_map(register_die_map),
    .checker_written(checker_written),
    .counter_clear(counter_clear)
  );

  // link errors count only once the ownership is known
  assign link_error_reported = link_error & {DIES{applied_checker_written}};

  hzf_top_event_stretch #(
    .WIDTH(DIES + 1)
  ) u_event_stretch (
    .clk(core_clk_b),
    .reset_n(core_reset_n),
    .events({credit_overflow, link_error_reported}),
    .stretched(error_events)
  );

  // intake, decode and spine drive
  hzf_top_intake u_intake (
    .clk(core_clk_a),
    .reset_n(core_reset_n),
    .chunk_in_valid(chunk_in_valid),
    .chunk_in_ready(chunk_in_ready),
    .chunk_in_data(chunk_in_data),
    .filter_enable(filter_enable),
    .register_reverse_z(register_reverse_z),
    .register_block_shift(register_block_shift),
    .register_die_map(register_die_map),
    .register_checker_written(checker_written),
    .apply_pending(apply_pending),
    .applied_reverse_z(applied_reverse_z),
    .applied_block_shift(applied_block_shift),
    .applied_die_map(applied_die_map),
    .applied_checker_written(applied_checker_written),
    .invalidate(invalidate),
    .downstream_busy(downstream_busy),
    .release_count(release_count),
    .request_valid(request_valid),
    .request_window(request_window),
    .request_tile_x_min(request_tile_x_min),
    .request_tile_x_max(request_tile_x_max),
    .request_tile_y_min(request_tile_y_min),
    .request_tile_y_max(request_tile_y_max),
    .request_z_near(request_z_near),
    .request_clear_number(request_clear_number),
    .descriptor_valid(spine_valid),
    .descriptor_mask(spine_descriptor[CHUNK_BITS +: DIES]),
    .descriptor_chunk(spine_descriptor[CHUNK_BITS-1:0])
  );

  // descriptor delay line, its stages split to balance the groups' flop counts
  hzf_top_delay_line #(
    .STAGES(DELAY_STAGES_A),
    .WIDTH(DESCRIPTOR_BITS)
  ) u_delay_line_a (
    .clk(core_clk_a),
    .reset_n(core_reset_n),
    .in_valid(spine_valid),
    .in_data(spine_descriptor),
    .out_valid(middle_valid),
    .out_data(middle_descriptor),
    .busy(delay_busy_a)
  );

  hzf_top_delay_line #(
    .STAGES(DELAY_STAGES_B),
    .WIDTH(DESCRIPTOR_BITS)
  ) u_delay_line_b (
    .clk(core_clk_b),
    .reset_n(core_reset_n),
    .in_valid(middle_valid),
    .in_data(middle_descriptor),
    .out_valid(east_valid),
    .out_data(east_descriptor),
    .busy(delay_busy_b)
  );

  assign downstream_busy = delay_busy_a | delay_busy_b | gather_valid;

  // link port registers on each partition's link clock
  hzf_top_link_port u_link_port0 (
    .clk(part_link_clk[0]),
    .link_valid(link0_valid),
    .link_ready(link0_ready),
    .link_data(link0_data),
    .part_ready(part_link_ready[0]),
    .part_valid(part_link_valid[0]),
    .part_data(part_link_data[0])
  );

  hzf_top_link_port u_link_port1 (
    .clk(part_link_clk[1]),
    .link_valid(link1_valid),
    .link_ready(link1_ready),
    .link_data(link1_data),
    .part_ready(part_link_ready[1]),
    .part_valid(part_link_valid[1]),
    .part_data(part_link_data[1])
  );

  hzf_top_link_port u_link_port2 (
    .clk(part_link_clk[2]),
    .link_valid(link2_valid),
    .link_ready(link2_ready),
    .link_data(link2_data),
    .part_ready(part_link_ready[2]),
    .part_valid(part_link_valid[2]),
    .part_data(part_link_data[2])
  );

  hzf_top_link_port u_link_port3 (
    .clk(part_link_clk[3]),
    .link_valid(link3_valid),
    .link_ready(link3_ready),
    .link_data(link3_data),
    .part_ready(part_link_ready[3]),
    .part_valid(part_link_valid[3]),
    .part_data(part_link_data[3])
  );

  // partitions
  hzf_part u_part0 (
    .core_clk(core_clk_a),
    .core_rst_n(core_reset_n),
    .link_clk(part_link_clk[0]),
    .link_rst_n(link0_rst_n),
    .link_valid(part_link_valid[0]),
    .link_ready(part_link_ready[0]),
    .link_data(part_link_data[0]),
    .req_valid(request_valid[0]),
    .req_window(request_window),
    .req_tile_x_min(request_tile_x_min),
    .req_tile_x_max(request_tile_x_max),
    .req_tile_y_min(request_tile_y_min),
    .req_tile_y_max(request_tile_y_max),
    .req_z_near(request_z_near),
    .req_clear_number(request_clear_number),
    .rsp_hidden(part_hidden[0]),
    .cfg_die(2'd0),
    .cfg_reverse_z(applied_reverse_z),
    .cfg_block_shift(applied_block_shift),
    .cfg_die_map(applied_die_map),
    .cfg_invalidate(invalidate),
    .sts_store_valid(store_valid[0]),
    .sts_sweep_busy(sweep_busy[0]),
    .sts_link_error(link_error[0]),
    .test_mode(test_mode),
    .scan_en(scan_en_a),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  hzf_part u_part1 (
    .core_clk(core_clk_b),
    .core_rst_n(core_reset_n),
    .link_clk(part_link_clk[1]),
    .link_rst_n(link1_rst_n),
    .link_valid(part_link_valid[1]),
    .link_ready(part_link_ready[1]),
    .link_data(part_link_data[1]),
    .req_valid(request_valid[1]),
    .req_window(request_window),
    .req_tile_x_min(request_tile_x_min),
    .req_tile_x_max(request_tile_x_max),
    .req_tile_y_min(request_tile_y_min),
    .req_tile_y_max(request_tile_y_max),
    .req_z_near(request_z_near),
    .req_clear_number(request_clear_number),
    .rsp_hidden(part_hidden[1]),
    .cfg_die(2'd1),
    .cfg_reverse_z(applied_reverse_z),
    .cfg_block_shift(applied_block_shift),
    .cfg_die_map(applied_die_map),
    .cfg_invalidate(invalidate),
    .sts_store_valid(store_valid[1]),
    .sts_sweep_busy(sweep_busy[1]),
    .sts_link_error(link_error[1]),
    .test_mode(test_mode),
    .scan_en(scan_en_b),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  hzf_part u_part2 (
    .core_clk(core_clk_a),
    .core_rst_n(core_reset_n),
    .link_clk(part_link_clk[2]),
    .link_rst_n(link2_rst_n),
    .link_valid(part_link_valid[2]),
    .link_ready(part_link_ready[2]),
    .link_data(part_link_data[2]),
    .req_valid(request_valid[2]),
    .req_window(request_window),
    .req_tile_x_min(request_tile_x_min),
    .req_tile_x_max(request_tile_x_max),
    .req_tile_y_min(request_tile_y_min),
    .req_tile_y_max(request_tile_y_max),
    .req_z_near(request_z_near),
    .req_clear_number(request_clear_number),
    .rsp_hidden(part_hidden[2]),
    .cfg_die(2'd2),
    .cfg_reverse_z(applied_reverse_z),
    .cfg_block_shift(applied_block_shift),
    .cfg_die_map(applied_die_map),
    .cfg_invalidate(invalidate),
    .sts_store_valid(store_valid[2]),
    .sts_sweep_busy(sweep_busy[2]),
    .sts_link_error(link_error[2]),
    .test_mode(test_mode),
    .scan_en(scan_en_a),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  hzf_part u_part3 (
    .core_clk(core_clk_b),
    .core_rst_n(core_reset_n),
    .link_clk(part_link_clk[3]),
    .link_rst_n(link3_rst_n),
    .link_valid(part_link_valid[3]),
    .link_ready(part_link_ready[3]),
    .link_data(part_link_data[3]),
    .req_valid(request_valid[3]),
    .req_window(request_window),
    .req_tile_x_min(request_tile_x_min),
    .req_tile_x_max(request_tile_x_max),
    .req_tile_y_min(request_tile_y_min),
    .req_tile_y_max(request_tile_y_max),
    .req_z_near(request_z_near),
    .req_clear_number(request_clear_number),
    .rsp_hidden(part_hidden[3]),
    .cfg_die(2'd3),
    .cfg_reverse_z(applied_reverse_z),
    .cfg_block_shift(applied_block_shift),
    .cfg_die_map(applied_die_map),
    .cfg_invalidate(invalidate),
    .sts_store_valid(store_valid[3]),
    .sts_sweep_busy(sweep_busy[3]),
    .sts_link_error(link_error[3]),
    .test_mode(test_mode),
    .scan_en(scan_en_b),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  // gather, output queue and counters
  hzf_top_output u_output (
    .clk(core_clk_b),
    .reset_n(core_reset_n),
    .scan_en(scan_en_b),
    .descriptor_valid(east_valid),
    .descriptor_mask(east_descriptor[CHUNK_BITS +: DIES]),
    .descriptor_chunk(east_descriptor[CHUNK_BITS-1:0]),
    .hidden(part_hidden),
    .route_out_valid(route_out_valid),
    .route_out_data(route_out_data),
    .route_out_credit(route_out_credit),
    .route_out_up(route_out_up),
    .gather_valid(gather_valid),
    .release_count(release_count),
    .kept_increment(kept_increment),
    .dropped_increment(dropped_increment),
    .credit_overflow(credit_overflow)
  );

  hzf_top_counters u_counters (
    .clk(core_clk_b),
    .reset_n(core_reset_n),
    .clear(counter_clear),
    .kept_increment(kept_increment),
    .dropped_increment(dropped_increment),
    .kept_count(kept_count),
    .dropped_count(dropped_count)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[37:32] = '0;

endmodule
