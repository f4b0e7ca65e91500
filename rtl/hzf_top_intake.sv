module hzf_top_intake
  import hzf_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   chunk_in_valid,
  output logic                   chunk_in_ready,
  input  logic [CHUNK_BITS-1:0]  chunk_in_data,

  input  logic                   filter_enable,
  input  logic                   register_reverse_z,
  input  logic [1:0]             register_block_shift,
  input  logic [7:0]             register_die_map,
  input  logic                   register_checker_written,
  output logic                   apply_pending,
  output logic                   applied_reverse_z,
  output logic [1:0]             applied_block_shift,
  output logic [7:0]             applied_die_map,
  output logic                   applied_checker_written,
  output logic                   invalidate,

  input  logic                   downstream_busy,
  input  logic [1:0]             release_count,

  output logic [DIES-1:0]        request_valid,
  output logic                   request_window,
  output logic [TILE_X_BITS-1:0] request_tile_x_min,
  output logic [TILE_X_BITS-1:0] request_tile_x_max,
  output logic [TILE_Y_BITS-1:0] request_tile_y_min,
  output logic [TILE_Y_BITS-1:0] request_tile_y_max,
  output logic [DEPTH_BITS-1:0]  request_z_near,
  output logic [CLEAR_NUMBER_BITS-1:0] request_clear_number,

  output logic                   descriptor_valid,
  output logic [DIES-1:0]        descriptor_mask,
  output logic [CHUNK_BITS-1:0]  descriptor_chunk
);

  logic                     accept;
  logic [7:0]               occupancy;
  logic                     input_valid;
  logic [CHUNK_BITS-1:0]    input_chunk;

  logic [11:0]              x_min;
  logic [11:0]              x_max;
  logic [10:0]              y_min;
  logic [10:0]              y_max;
  logic [TILE_X_BITS-1:0]   tile_x_min;
  logic [TILE_X_BITS-1:0]   tile_x_max;
  logic [TILE_Y_BITS-1:0]   window_y_origin;
  logic [TILE_Y_BITS-1:0]   tile_y_max;
  logic [REGION_X_BITS-1:0] region_x_min;
  logic [REGION_X_BITS-1:0] region_x_max;
  logic [REGION_Y_BITS-1:0] region_y_min;
  logic [REGION_Y_BITS-1:0] region_y_max;
  logic                     reversed;
  logic [TILE_X_BITS-1:0]   tile_x_span;
  logic [TILE_Y_BITS-1:0]   tile_y_span;
  logic                     window_fit;
  logic [REGION_X_BITS-1:0] region_x_span;
  logic [REGION_Y_BITS-1:0] region_y_span;
  logic                     region_fit;
  logic [REGION_X_BITS-1:0] block_x_min;
  logic [REGION_X_BITS-1:0] block_x_max;
  logic [REGION_Y_BITS-1:0] block_y_min;
  logic [REGION_Y_BITS-1:0] block_y_max;
  logic [1:0]               x_phases;
  logic [1:0]               y_phases;
  logic [DIES-1:0]          owner_mask;
  logic [DIES-1:0]          route_mask;
  logic                     test_requested;

  logic [11:0]              register_config;
  logic [11:0]              applied_config;
  logic                     pipeline_busy;
  logic                     apply_now;

  // intake and room in the output queue
  assign accept = chunk_in_valid & chunk_in_ready;
  assign chunk_in_ready = reset_n & ~apply_pending & (occupancy < 8'(QUEUE_DEPTH));

  // chunks accepted and not yet sent, dropped or read from the queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 8'(accept) - 8'(release_count);
    end
  end

  // edge 0 chunk input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    input_chunk <= chunk_in_data;
  end

  // footprint
  assign x_min = input_chunk[CHUNK_X_MIN_LSB +: 12];
  assign x_max = input_chunk[CHUNK_X_MAX_LSB +: 12];
  assign y_min = input_chunk[CHUNK_Y_MIN_LSB +: 11];
  assign y_max = input_chunk[CHUNK_Y_MAX_LSB +: 11];

  assign tile_x_min = x_min[11:5];
  assign tile_x_max = x_max[11:5];
  assign tile_y_max = y_max[10:5];
  assign region_x_min = x_min[11:7];
  assign region_x_max = x_max[11:7];
  assign region_y_min = y_min[10:7];
  assign region_y_max = y_max[10:7];

  assign reversed = (x_min > x_max) | (y_min > y_max);

  // window fit, origin row rounded down to even
  assign tile_x_span = tile_x_max - tile_x_min;
  assign window_y_origin = {y_min[10:6], 1'b0};
  assign tile_y_span = tile_y_max - window_y_origin;
  assign window_fit = (tile_x_span < 7'd4) & (tile_y_span < 6'd4);

  // region fit, at most four regions
  assign region_x_span = region_x_max - region_x_min;
  assign region_y_span = region_y_max - region_y_min;

  always_comb begin
    region_fit = 1'b0;
    if ((region_x_span == 5'd0) && (region_y_span < 4'd4)) begin
      region_fit = 1'b1;
    end
    if ((region_y_span == 4'd0) && (region_x_span < 5'd4)) begin
      region_fit = 1'b1;
    end
    if ((region_x_span == 5'd1) && (region_y_span == 4'd1)) begin
      region_fit = 1'b1;
    end
  end

  // route mask from the applied checkerboard
  assign block_x_min = region_x_min >> applied_block_shift;
  assign block_x_max = region_x_max >> applied_block_shift;
  assign block_y_min = region_y_min >> applied_block_shift;
  assign block_y_max = region_y_max >> applied_block_shift;

  assign x_phases[0] = ~block_x_min[0] | (block_x_min != block_x_max);
  assign x_phases[1] = block_x_min[0] | (block_x_min != block_x_max);
  assign y_phases[0] = ~block_y_min[0] | (block_y_min != block_y_max);
  assign y_phases[1] = block_y_min[0] | (block_y_min != block_y_max);

  always_comb begin
    owner_mask = '0;
    for (int phase = 0; phase < 4; phase++) begin
      if (x_phases[phase % 2] && y_phases[phase / 2]) begin
        owner_mask[applied_die_map[2*phase +: 2]] = 1'b1;
      end
    end
  end

  // every die keeps the chunk untested until the ownership is known
  assign route_mask = (reversed | ~applied_checker_written) ? '1 : owner_mask;
  assign test_requested = input_valid & filter_enable & applied_checker_written & ~reversed & (window_fit | region_fit);

  // edge 1 register, drives the spine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      descriptor_valid <= 1'b0;
      request_valid <= '0;
    end else begin
      descriptor_valid <= input_valid;
      request_valid <= route_mask & {DIES{test_requested}};
    end
  end

  always_ff @(posedge clk) begin
    request_window <= window_fit;
    descriptor_mask <= route_mask;
    descriptor_chunk <= input_chunk;
  end

  assign request_tile_x_min = descriptor_chunk[CHUNK_X_MIN_LSB+5 +: TILE_X_BITS];
  assign request_tile_x_max = descriptor_chunk[CHUNK_X_MAX_LSB+5 +: TILE_X_BITS];
  assign request_tile_y_min = descriptor_chunk[CHUNK_Y_MIN_LSB+5 +: TILE_Y_BITS];
  assign request_tile_y_max = descriptor_chunk[CHUNK_Y_MAX_LSB+5 +: TILE_Y_BITS];
  assign request_z_near = descriptor_chunk[CHUNK_Z_NEAR_LSB +: DEPTH_BITS];
  assign request_clear_number = descriptor_chunk[CHUNK_CLEAR_NUMBER_LSB +: CLEAR_NUMBER_BITS];

  // applied configuration
  assign register_config = {register_checker_written, register_reverse_z, register_block_shift, register_die_map};
  assign apply_pending = register_config != applied_config;
  assign pipeline_busy = input_valid | descriptor_valid | downstream_busy;
  assign apply_now = apply_pending & ~pipeline_busy;

  // loads during core reset too, so a core reset alone keeps the programmed map
  always_ff @(posedge clk) begin
    if (!reset_n || apply_now) begin
      applied_config <= register_config;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      invalidate <= 1'b0;
    end else begin
      invalidate <= apply_now;
    end
  end

  assign applied_checker_written = applied_config[11];
  assign applied_reverse_z = applied_config[10];
  assign applied_block_shift = applied_config[9:8];
  assign applied_die_map = applied_config[7:0];

endmodule
