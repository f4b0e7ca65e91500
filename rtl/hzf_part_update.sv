module hzf_part_update
  import hzf_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             link_reset,
  input  logic             message_available,
  input  logic [44:0]      message_in,
  output logic             message_pop,
  input  logic [1:0]       cfg_die,
  input  logic             cfg_reverse_z,
  input  logic [1:0]       cfg_block_shift,
  input  logic [7:0]       cfg_die_map,
  input  logic             cfg_invalidate,
  output logic [7:0]       write_enable,
  output logic [7:0][6:0]  write_address,
  output logic [7:0][31:0] write_data,
  output logic [7:0][1:0]  write_mask,
  output logic             region_write_enable,
  output logic [6:0]       region_write_slot,
  output logic [11:0]      region_write_value,
  output logic             region_clear,
  output logic [1:0]       epoch,
  output logic [7:0]       applied_clear_number,
  output logic             store_valid,
  output logic             sweep_busy,
  output logic             link_error
);

  logic        message_valid;
  logic [44:0] message;
  logic        hold;

  logic [1:0]  kind;
  logic [3:0]  region_y;
  logic [6:0]  slot;
  logic        owned;

  logic        decoded_valid;
  logic        decoded_tile;
  logic        decoded_region;
  logic        decoded_clear;
  logic        decoded_dropped;
  logic [6:0]  decoded_slot;
  logic [2:0]  tile_macro;
  logic        tile_half;
  logic [14:0] zmin;
  logic [14:0] zmax;
  logic        clear_start;

  logic [7:0]      sweep_active;
  logic [7:0][6:0] sweep_pointer;
  logic            armed;

  // a clear waits in the decode register until every sweep has ended, and holds the stages behind it.
  assign hold = decoded_valid & decoded_clear & sweep_busy;
  assign message_pop = message_available & ~hold;

  // message register
  always_ff @(posedge clk) begin
    if (reset | link_reset) begin
      message_valid <= 1'b0;
    end else if (!hold) begin
      message_valid <= message_available;
    end
  end

  always_ff @(posedge clk) begin
    if (message_pop) begin
      message <= message_in;
    end
  end

  // ownership and slot
  assign kind = message[44:43];
  assign region_y = (kind == LINK_KIND_REGION) ? message[37:34] : message[35:32];

  hzf_part_region_slot u_slot (
    .region_x(message[42:38]),
    .region_y(region_y),
    .block_shift(cfg_block_shift),
    .die_map(cfg_die_map),
    .die(cfg_die),
    .slot(slot),
    .owned(owned)
  );

  // decode register
  always_ff @(posedge clk) begin
    if (reset | link_reset) begin
      decoded_valid <= 1'b0;
    end else if (!hold) begin
      decoded_valid <= message_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      decoded_tile <= (kind == LINK_KIND_TILE) & owned;
      decoded_region <= (kind == LINK_KIND_REGION) & owned;
      decoded_clear <= (kind == LINK_KIND_CLEAR);
      decoded_dropped <= (kind == LINK_KIND_RESERVED) | ((kind != LINK_KIND_CLEAR) & ~owned);
      decoded_slot <= slot;
      tile_macro <= {message[31], message[37:36]};
      tile_half <= message[30];
      zmin <= message[29:15];
      zmax <= message[14:0];
    end
  end

  assign clear_start = decoded_valid & decoded_clear & ~sweep_busy;

  // tile writes, then sweep writes in free cycles
  for (genvar m = 0; m < TILE_MACROS; m++) begin : g_macro
    logic tile_hit;

    assign tile_hit = decoded_valid & decoded_tile & (tile_macro == 3'(m));

    always_ff @(posedge clk) begin
      if (reset) begin
        write_enable[m] <= 1'b0;
      end else begin
        write_enable[m] <= tile_hit | sweep_active[m];
      end
    end

    always_ff @(posedge clk) begin
      if (tile_hit) begin
        write_address[m] <= decoded_slot;
        write_data[m] <= {epoch, zmin, zmax};
        write_mask[m] <= {tile_half, ~tile_half};
      end else begin
        write_address[m] <= sweep_pointer[m];
        write_data[m] <= {epoch, DEPTH_FAR_REVERSE, DEPTH_FAR_FORWARD};
        write_mask[m] <= 2'b11;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        sweep_active[m] <= 1'b0;
        sweep_pointer[m] <= '0;
      end else if (clear_start) begin
        sweep_active[m] <= 1'b1;
      end else if (sweep_active[m] & ~tile_hit) begin
        sweep_pointer[m] <= sweep_pointer[m] + 7'd1;
        if (sweep_pointer[m] == 7'd127) begin
          sweep_active[m] <= 1'b0;
        end
      end
    end
  end

  // busy from the clear until the cycle after the last sweep write, one cycle longer than the sweeps,
  // so that the clear wait and the FIFO pop start from a register
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_busy <= 1'b0;
    end else begin
      sweep_busy <= clear_start | (|sweep_active);
    end
  end

  // region store write, far bound inverted under reverse_z
  always_ff @(posedge clk) begin
    if (reset) begin
      region_write_enable <= 1'b0;
    end else begin
      region_write_enable <= decoded_valid & decoded_region;
    end
  end

  always_ff @(posedge clk) begin
    region_write_slot <= decoded_slot;
    region_write_value <= cfg_reverse_z ? ~zmin[14:3] : zmax[14:3];
  end

  assign region_clear = clear_start;

  // epoch and clear number
  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= 2'd0;
      applied_clear_number <= 8'd0;
    end else if (clear_start) begin
      epoch <= epoch + 2'd1;
      applied_clear_number <= zmax[7:0];
    end
  end

  // store valid
  // words written before a reset or an ownership change may carry the current epoch, so the flag
  // waits for the whole sweep of the next clear. a sweep already running when the flag drops does not count.
  always_ff @(posedge clk) begin
    if (reset | link_reset | cfg_invalidate) begin
      store_valid <= 1'b0;
      armed <= 1'b0;
    end else if (clear_start) begin
      armed <= 1'b1;
    end else if (armed & ~sweep_busy) begin
      store_valid <= 1'b1;
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_error <= 1'b0;
    end else begin
      link_error <= decoded_valid & decoded_dropped;
    end
  end

endmodule
