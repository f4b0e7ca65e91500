`timescale 1ns/1ps

// Every check waits for the first core reset, because the bench may start the design from a random state.

module hzf_tile_store_check (
  input logic            core_clk,
  input logic            core_rst_n,
  input logic            scan_en,
  input logic            req_valid,
  input logic            req_window,
  input logic [6:0]      req_tile_x_min,
  input logic [5:0]      req_tile_y_min,
  input logic [1:0]      cfg_die,
  input logic [1:0]      cfg_block_shift,
  input logic [7:0]      cfg_die_map,
  input logic            sts_store_valid,
  input logic            sts_sweep_busy,
  input logic [7:0]      read_enable,
  input logic [7:0][6:0] read_address,
  input logic [7:0]      write_enable,
  input logic [7:0][6:0] write_address,
  input logic [7:0]      write_whole
);

  import hzf_model_pkg::*;
  import hzf_bench_pkg::*;

  typedef struct {
    bit [7:0] enable;
    bit [7:0][6:0] address;
  } reads_t;

  reads_t expected [2];
  int reset_edges = 0;
  bit armed = 0;
  bit valid_before = 0;
  bit swept [8][128];
  int sweep_writes [8][128];
  bit sweep_open = 0;
  bit sweep_cut = 0;
  int sweeps_checked = 0;
  string where = $sformatf("%m");

  function automatic void report(string message);
    probe_failures++;
    if (probe_failures <= 10) $display("BENCH FAIL: %s: %s (%0t)", where, message, $realtime);
  endfunction

  // each macro's word of the 4 x 4 window, read only where the die owns the region on the screen
  function automatic reads_t window_reads(bit valid, bit window, int tile_x_min, int tile_y_min);
    reads_t result;
    config_t cfg;
    int tile_x;
    int tile_y;
    cfg = '0;
    cfg.block_shift = cfg_block_shift;
    cfg.die_map = cfg_die_map;
    for (int m = 0; m < 8; m++) begin
      tile_x = tile_x_min + ((m % 4 - tile_x_min % 4 + 4) % 4);
      tile_y = (tile_y_min & ~1) + ((((tile_y_min >> 1) & 1) == m / 4) ? 0 : 2);
      result.enable[m] = valid && window && tile_x < 128 && tile_y < 64 && owner(cfg, tile_x >> 2, tile_y >> 2) == cfg_die;
      result.address[m] = result.enable[m] ? slot(cfg, tile_x >> 2, tile_y >> 2) : 7'd0;
    end
    return result;
  endfunction

  always @(posedge core_clk) begin
    // reads at this edge, from the request that the partition registered two edges before
    if (armed) begin
      for (int m = 0; m < 8; m++) begin
        if (read_enable[m] !== (expected[1].enable[m] & ~scan_en)) begin
          report($sformatf("macro %0d read enable %b, expected %b", m, read_enable[m], expected[1].enable[m] & ~scan_en));
        end else if (read_enable[m] === 1'b1 && read_address[m] !== expected[1].address[m]) begin
          report($sformatf("macro %0d read word %0d, expected %0d", m, read_address[m], expected[1].address[m]));
        end
        if (read_enable[m] === 1'b1 && valid_before && !swept[m][read_address[m]]) begin
          report($sformatf("macro %0d word %0d read with store-valid set before any sweep since the core reset",
                           m, read_address[m]));
        end
      end
    end

    // writes at this edge; only a sweep writes the whole word
    for (int m = 0; m < 8; m++) begin
      if (write_enable[m] === 1'b1 && write_whole[m] === 1'b1) begin
        swept[m][write_address[m]] = 1;
        if (sweep_open) sweep_writes[m][write_address[m]]++;
      end
    end

    // every sweep that no core reset cuts writes every word of every macro once
    if (core_rst_n !== 1'b1) sweep_cut = 1;
    if (sts_sweep_busy === 1'b1 && !sweep_open) begin
      sweep_open = 1;
      sweep_cut = core_rst_n !== 1'b1;
      foreach (sweep_writes[m, w]) sweep_writes[m][w] = 0;
    end else if (sts_sweep_busy !== 1'b1 && sweep_open) begin
      sweep_open = 0;
      if (armed && !sweep_cut) begin
        sweeps_checked++;
        foreach (sweep_writes[m, w]) begin
          if (sweep_writes[m][w] != 1) report($sformatf("sweep wrote word %0d of macro %0d %0d times", w, m, sweep_writes[m][w]));
        end
      end
    end

    if (core_rst_n === 1'b0) begin
      foreach (swept[m, w]) swept[m][w] = 0;
      reset_edges++;
      if (reset_edges >= 3) armed = 1;
    end else reset_edges = 0;
    // the partition's own sample of store-valid, which core reset clears like the flag
    valid_before = sts_store_valid === 1'b1 && core_rst_n === 1'b1;
    expected[1] = expected[0];
    expected[0] = window_reads(req_valid === 1'b1 && core_rst_n === 1'b1, req_window === 1'b1, req_tile_x_min,
                               req_tile_y_min);
  end

endmodule

module hzf_macro_clock_check (
  input logic rclk,
  input logic wclk,
  input logic wen_in
);

  import hzf_bench_pkg::*;

  int pulses = 0;
  bit enable_seen = 0;

  // the write clock pulses at exactly the edges at which the write enable is high
  always @(posedge wclk) pulses++;

  always @(negedge rclk) begin
    if (design_reset_done && pulses != int'(enable_seen)) begin
      probe_failures++;
      if (probe_failures <= 10) begin
        $display("BENCH FAIL: %m: %0d write clock pulses at an edge with write enable %b (%0t)", pulses, enable_seen,
                 $realtime);
      end
    end
    pulses = 0;
    enable_seen = wen_in === 1'b1;
  end

endmodule

// Only the project's own builds list this file, for the same reason as the scan enable probe.
bind hzf_part hzf_tile_store_check u_tile_store_check (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .scan_en(scan_en),
  .req_valid(req_valid),
  .req_window(req_window),
  .req_tile_x_min(req_tile_x_min),
  .req_tile_y_min(req_tile_y_min),
  .cfg_die(cfg_die),
  .cfg_block_shift(cfg_block_shift),
  .cfg_die_map(cfg_die_map),
  .sts_store_valid(sts_store_valid),
  .sts_sweep_busy(sts_sweep_busy),
  .read_enable({
    u_tile_store.g_macro[7].u_sram.u_macro.ren_in, u_tile_store.g_macro[6].u_sram.u_macro.ren_in,
    u_tile_store.g_macro[5].u_sram.u_macro.ren_in, u_tile_store.g_macro[4].u_sram.u_macro.ren_in,
    u_tile_store.g_macro[3].u_sram.u_macro.ren_in, u_tile_store.g_macro[2].u_sram.u_macro.ren_in,
    u_tile_store.g_macro[1].u_sram.u_macro.ren_in, u_tile_store.g_macro[0].u_sram.u_macro.ren_in
  }),
  .read_address({
    u_tile_store.g_macro[7].u_sram.u_macro.raddr_in, u_tile_store.g_macro[6].u_sram.u_macro.raddr_in,
    u_tile_store.g_macro[5].u_sram.u_macro.raddr_in, u_tile_store.g_macro[4].u_sram.u_macro.raddr_in,
    u_tile_store.g_macro[3].u_sram.u_macro.raddr_in, u_tile_store.g_macro[2].u_sram.u_macro.raddr_in,
    u_tile_store.g_macro[1].u_sram.u_macro.raddr_in, u_tile_store.g_macro[0].u_sram.u_macro.raddr_in
  }),
  .write_enable({
    u_tile_store.g_macro[7].u_sram.u_macro.wen_in, u_tile_store.g_macro[6].u_sram.u_macro.wen_in,
    u_tile_store.g_macro[5].u_sram.u_macro.wen_in, u_tile_store.g_macro[4].u_sram.u_macro.wen_in,
    u_tile_store.g_macro[3].u_sram.u_macro.wen_in, u_tile_store.g_macro[2].u_sram.u_macro.wen_in,
    u_tile_store.g_macro[1].u_sram.u_macro.wen_in, u_tile_store.g_macro[0].u_sram.u_macro.wen_in
  }),
  .write_address({
    u_tile_store.g_macro[7].u_sram.u_macro.waddr_in, u_tile_store.g_macro[6].u_sram.u_macro.waddr_in,
    u_tile_store.g_macro[5].u_sram.u_macro.waddr_in, u_tile_store.g_macro[4].u_sram.u_macro.waddr_in,
    u_tile_store.g_macro[3].u_sram.u_macro.waddr_in, u_tile_store.g_macro[2].u_sram.u_macro.waddr_in,
    u_tile_store.g_macro[1].u_sram.u_macro.waddr_in, u_tile_store.g_macro[0].u_sram.u_macro.waddr_in
  }),
  .write_whole({
    &u_tile_store.g_macro[7].u_sram.u_macro.wmask_in, &u_tile_store.g_macro[6].u_sram.u_macro.wmask_in,
    &u_tile_store.g_macro[5].u_sram.u_macro.wmask_in, &u_tile_store.g_macro[4].u_sram.u_macro.wmask_in,
    &u_tile_store.g_macro[3].u_sram.u_macro.wmask_in, &u_tile_store.g_macro[2].u_sram.u_macro.wmask_in,
    &u_tile_store.g_macro[1].u_sram.u_macro.wmask_in, &u_tile_store.g_macro[0].u_sram.u_macro.wmask_in
  })
);

bind fakeregfile_128x64 hzf_macro_clock_check u_clock_check (
  .rclk(rclk),
  .wclk(wclk),
  .wen_in(wen_in)
);
