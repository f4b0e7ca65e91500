module hzf_part_request (
  input  logic        clk,
  input  logic        reset,
  input  logic        req_valid,
  input  logic        req_window,
  input  logic [6:0]  req_tile_x_min,
  input  logic [6:0]  req_tile_x_max,
  input  logic [5:0]  req_tile_y_min,
  input  logic [5:0]  req_tile_y_max,
  input  logic [14:0] req_z_near,
  input  logic [7:0]  req_clear_number,
  input  logic        cfg_reverse_z,
  input  logic        store_valid,
  input  logic [1:0]  epoch,
  input  logic [7:0]  applied_clear_number,
  output logic        valid,
  output logic        window,
  output logic [6:0]  tile_x_min,
  output logic [6:0]  tile_x_max,
  output logic [5:0]  tile_y_min,
  output logic [5:0]  tile_y_max,
  output logic [11:0] region_z_key,
  output logic        verdict_valid,
  output logic        verdict_window,
  output logic [14:0] verdict_z_key,
  output logic        verdict_store_valid,
  output logic [1:0]  verdict_epoch,
  output logic        verdict_clear_match
);

  logic [3:0]       valid_stage;
  logic [3:0]       window_stage;
  logic [3:0][14:0] z_key_stage;
  logic [3:0]       store_valid_stage;
  logic [14:0]      z_near;
  logic [1:0]       request_epoch;
  logic [3:0][1:0]  epoch_stage;
  logic [7:0]       clear_number;
  logic [3:0]       clear_match_stage;

  // request register
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    window <= req_window;
    tile_x_min <= req_tile_x_min;
    tile_x_max <= req_tile_x_max;
    tile_y_min <= req_tile_y_min;
    tile_y_max <= req_tile_y_max;
    z_near <= req_z_near;
    clear_number <= req_clear_number;
    request_epoch <= epoch;
  end

  // request context, stages 3 to 6
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[2:0], valid};
    end
  end

  // depths are compared inverted under reverse_z, so one greater-than serves both directions.
  always_ff @(posedge clk) begin
    window_stage <= {window_stage[2:0], window};
    z_key_stage <= {z_key_stage[2:0], z_near ^ {15{cfg_reverse_z}}};
  end

  // store valid is sampled with the read address and used together with its current value, because a read
  // issued just before the last sweep write can return an old word with the current epoch.
  always_ff @(posedge clk) begin
    if (reset) begin
      store_valid_stage <= '0;
    end else begin
      store_valid_stage <= {store_valid_stage[2:0], store_valid};
    end
  end

  // the request keeps the epoch of its own frame, because region entries carry none and a clear with a region
  // update behind it can otherwise hide a chunk of the frame before
  always_ff @(posedge clk) begin
    epoch_stage <= {epoch_stage[2:0], request_epoch};
  end

  // compared one stage after the request register. the applied number only changes with the epoch, and a
  // request whose epoch has moved is never hidden, so the later compare gives the same verdicts.
  always_ff @(posedge clk) begin
    clear_match_stage <= {clear_match_stage[2:0], clear_number == applied_clear_number};
  end

  assign region_z_key = z_key_stage[2][14:3];
  assign verdict_valid = valid_stage[3];
  assign verdict_window = window_stage[3];
  assign verdict_z_key = z_key_stage[3];
  assign verdict_store_valid = store_valid_stage[3];
  assign verdict_epoch = epoch_stage[3];
  assign verdict_clear_match = clear_match_stage[3];

endmodule
