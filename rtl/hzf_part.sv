module hzf_part (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_valid,
  output logic        link_ready,
  input  logic [47:0] link_data,
  input  logic        req_valid,
  input  logic        req_window,
  input  logic [6:0]  req_tile_x_min,
  input  logic [6:0]  req_tile_x_max,
  input  logic [5:0]  req_tile_y_min,
  input  logic [5:0]  req_tile_y_max,
  input  logic [14:0] req_z_near,
  input  logic [7:0]  req_clear_number,
  output logic        rsp_hidden,
  input  logic [1:0]  cfg_die,
  input  logic        cfg_reverse_z,
  input  logic [1:0]  cfg_block_shift,
  input  logic [7:0]  cfg_die_map,
  input  logic        cfg_invalidate,
  output logic        sts_store_valid,
  output logic        sts_sweep_busy,
  output logic        sts_link_error,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic link_reset_link_n;
  logic core_reset_link_n;
  logic link_reset_core_n;
  logic link_side_reset;
  logic link_side_reset_next;
  logic core_reset;
  logic link_reset_core;
  logic core_side_reset;

  logic        message_available;
  logic [44:0] message;
  logic        message_pop;

  logic [7:0]       write_enable;
  logic [7:0][6:0]  write_address;
  logic [7:0][31:0] write_data;
  logic [7:0][1:0]  write_mask;
  logic             region_write_enable;
  logic [6:0]       region_write_slot;
  logic [11:0]      region_write_value;
  logic             region_clear;
  logic [1:0]       epoch;
  logic [7:0]       applied_clear_number;
  logic             store_valid;

  logic        valid;
  logic        window;
  logic [6:0]  tile_x_min;
  logic [6:0]  tile_x_max;
  logic [5:0]  tile_y_min;
  logic [5:0]  tile_y_max;
  logic [11:0] region_z_key;
  logic        verdict_valid;
  logic        verdict_window;
  logic [14:0] verdict_z_key;
  logic        verdict_store_valid;
  logic        verdict_clear_match;

  logic [7:0]       read_enable;
  logic [7:0][6:0]  read_address;
  logic [15:0]      read_lane_counted;
  logic [1:0]       column_phase;
  logic             pair_phase;
  logic [7:0][63:0] read_word;
  logic [7:0]       read_collision;

  logic [15:0][14:0] lane_bound;
  logic [15:0][1:0]  lane_epoch;
  logic [15:0]       lane_collision;
  logic [15:0]       lane_counted;

  logic [1:0] die;
  logic       reverse_z;
  logic [1:0] block_shift;
  logic [7:0] die_map;
  logic       invalidate;
  logic [1:0] verdict_epoch;

  logic [3:0][6:0]  region_read_slot;
  logic [3:0][11:0] region_read_entry;
  logic             region_hidden;

  // resets
  // each side of the link FIFO is held in reset while either reset is asserted, so both pointer copies
  // always restart together.
  hzf_reset_sync u_link_reset_sync (
    .clk(link_clk),
    .test_mode(test_mode),
    .reset_n_in(link_rst_n),
    .reset_n_out(link_reset_link_n)
  );

  hzf_reset_sync u_core_reset_link_sync (
    .clk(link_clk),
    .test_mode(test_mode),
    .reset_n_in(core_rst_n),
    .reset_n_out(core_reset_link_n)
  );

  hzf_reset_sync u_link_reset_core_sync (
    .clk(core_clk),
    .test_mode(test_mode),
    .reset_n_in(link_rst_n),
    .reset_n_out(link_reset_core_n)
  );

  // The link side is reset from a register behind both synchronizers, so that the look-ahead ready can take the
  // next state of that reset from the synchronizers' outputs and never from a first stage.
  assign link_side_reset_next = ~(link_reset_link_n & core_reset_link_n);

  always_ff @(posedge link_clk) begin
    link_side_reset <= link_side_reset_next;
  end

  assign core_reset = ~core_rst_n;
  assign link_reset_core = ~link_reset_core_n;
  assign core_side_reset = core_reset | link_reset_core;

  // configuration
  hzf_part_config u_config (
    .clk(core_clk),
    .reset(core_reset),
    .cfg_die(cfg_die),
    .cfg_reverse_z(cfg_reverse_z),
    .cfg_block_shift(cfg_block_shift),
    .cfg_die_map(cfg_die_map),
    .cfg_invalidate(cfg_invalidate),
    .die(die),
    .reverse_z(reverse_z),
    .block_shift(block_shift),
    .die_map(die_map),
    .invalidate(invalidate)
  );

  // link intake
  // the zero field of a message (bits 32 to 30) is not stored
  hzf_part_link_fifo #(
    .WIDTH(45)
  ) u_link_fifo (
    .link_clk(link_clk),
    .link_reset(link_side_reset),
    .link_reset_next(link_side_reset_next),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_data({link_data[47:33], link_data[29:0]}),
    .core_clk(core_clk),
    .core_reset(core_side_reset),
    .read_valid(message_available),
    .read_data(message),
    .read_pop(message_pop)
  );

  hzf_part_update u_update (
    .clk(core_clk),
    .reset(core_reset),
    .link_reset(link_reset_core),
    .message_available(message_available),
    .message_in(message),
    .message_pop(message_pop),
    .cfg_die(die),
    .cfg_reverse_z(reverse_z),
    .cfg_block_shift(block_shift),
    .cfg_die_map(die_map),
    .cfg_invalidate(invalidate),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask),
    .region_write_enable(region_write_enable),
    .region_write_slot(region_write_slot),
    .region_write_value(region_write_value),
    .region_clear(region_clear),
    .epoch(epoch),
    .applied_clear_number(applied_clear_number),
    .store_valid(store_valid),
    .sweep_busy(sts_sweep_busy),
    .link_error(sts_link_error)
  );

  assign sts_store_valid = store_valid;

  // request pipeline
  hzf_part_request u_request (
    .clk(core_clk),
    .reset(core_reset),
    .req_valid(req_valid),
    .req_window(req_window),
    .req_tile_x_min(req_tile_x_min),
    .req_tile_x_max(req_tile_x_max),
    .req_tile_y_min(req_tile_y_min),
    .req_tile_y_max(req_tile_y_max),
    .req_z_near(req_z_near),
    .req_clear_number(req_clear_number),
    .cfg_reverse_z(reverse_z),
    .store_valid(store_valid),
    .epoch(epoch),
    .applied_clear_number(applied_clear_number),
    .valid(valid),
    .window(window),
    .tile_x_min(tile_x_min),
    .tile_x_max(tile_x_max),
    .tile_y_min(tile_y_min),
    .tile_y_max(tile_y_max),
    .region_z_key(region_z_key),
    .verdict_valid(verdict_valid),
    .verdict_window(verdict_window),
    .verdict_z_key(verdict_z_key),
    .verdict_store_valid(verdict_store_valid),
    .verdict_epoch(verdict_epoch),
    .verdict_clear_match(verdict_clear_match)
  );

  // window test
  hzf_part_window_address u_window_address (
    .clk(core_clk),
    .valid(valid),
    .window(window),
    .tile_x_min(tile_x_min),
    .tile_x_max(tile_x_max),
    .tile_y_min(tile_y_min),
    .tile_y_max(tile_y_max),
    .cfg_die(die),
    .cfg_block_shift(block_shift),
    .cfg_die_map(die_map),
    .read_enable(read_enable),
    .read_address(read_address),
    .lane_counted(read_lane_counted),
    .column_phase(column_phase),
    .pair_phase(pair_phase)
  );

  hzf_part_tile_store u_tile_store (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_address(read_address),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_word(read_word),
    .read_collision(read_collision)
  );

  hzf_part_crossbar u_crossbar (
    .clk(core_clk),
    .cfg_reverse_z(reverse_z),
    .read_word(read_word),
    .read_collision(read_collision),
    .column_phase(column_phase),
    .pair_phase(pair_phase),
    .lane_counted_in(read_lane_counted),
    .lane_bound(lane_bound),
    .lane_epoch(lane_epoch),
    .lane_collision(lane_collision),
    .lane_counted(lane_counted)
  );

  // region test
  hzf_part_region_store u_region_store (
    .clk(core_clk),
    .clear(region_clear),
    .write_enable(region_write_enable),
    .write_slot(region_write_slot),
    .write_value(region_write_value),
    .read_slot(region_read_slot),
    .read_entry(region_read_entry)
  );

  hzf_part_region_test u_region_test (
    .clk(core_clk),
    .region_x_min(tile_x_min[6:2]),
    .region_x_max(tile_x_max[6:2]),
    .region_y_min(tile_y_min[5:2]),
    .region_y_max(tile_y_max[5:2]),
    .z_key(region_z_key),
    .cfg_die(die),
    .cfg_block_shift(block_shift),
    .cfg_die_map(die_map),
    .read_slot(region_read_slot),
    .read_entry(region_read_entry),
    .hidden(region_hidden)
  );

  // verdict
  hzf_part_verdict u_verdict (
    .clk(core_clk),
    .reset(core_reset),
    .epoch(epoch),
    .store_valid(store_valid),
    .valid(verdict_valid),
    .window(verdict_window),
    .z_key(verdict_z_key),
    .store_valid_sampled(verdict_store_valid),
    .request_epoch(verdict_epoch),
    .clear_match(verdict_clear_match),
    .region_hidden(region_hidden),
    .lane_bound(lane_bound),
    .lane_epoch(lane_epoch),
    .lane_collision(lane_collision),
    .lane_counted(lane_counted),
    .hidden(rsp_hidden)
  );

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
