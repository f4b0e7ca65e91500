module hzf_part_verdict (
  input  logic              clk,
  input  logic              reset,
  input  logic [1:0]        epoch,
  input  logic              store_valid,
  input  logic              valid,
  input  logic              window,
  input  logic [14:0]       z_key,
  input  logic              store_valid_sampled,
  input  logic [1:0]        request_epoch,
  input  logic              clear_match,
  input  logic              region_hidden,
  input  logic [15:0][14:0] lane_bound,
  input  logic [15:0][1:0]  lane_epoch,
  input  logic [15:0]       lane_collision,
  input  logic [15:0]       lane_counted,
  output logic              hidden
);

  logic [15:0] lane_hidden;
  logic        window_hidden;

  // lane compare
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    assign lane_hidden[lane] = (lane_epoch[lane] == epoch) & ~lane_collision[lane] & (z_key > lane_bound[lane]);
  end

  // every counted lane hidden
  assign window_hidden = (|lane_counted) & (&(lane_hidden | ~lane_counted));

  always_ff @(posedge clk) begin
    if (reset) begin
      hidden <= 1'b0;
    end else begin
      hidden <= valid & store_valid_sampled & store_valid & (request_epoch == epoch) & clear_match & (window ? window_hidden : region_hidden);
    end
  end

endmodule
