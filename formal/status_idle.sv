module hzf_top_status_idle_check
  import hzf_pkg::*;
(
  input logic        core_clk,
  input logic        axi_clk,
  input logic        test_mode,
  input logic        pipeline_busy,
  input logic        queue_empty,
  input logic        read_address_full,
  input logic [11:0] read_address,
  input logic [31:0] s_axi_rdata
);

  hzf_top_status_clocks u_clocks (
    .core_clk(core_clk),
    .axi_clk(axi_clk)
  );

  always_comb begin
    functional_mode: assume (!test_mode);
  end

  // idle at the last two core edges
  logic [1:0] idle_history;
  logic [1:0] history_count = 2'd0;

  always_ff @(posedge core_clk) begin
    idle_history <= {idle_history[0], ~pipeline_busy & queue_empty};
    if (history_count != 2'd2) begin
      history_count <= history_count + 2'd1;
    end
  end

  // s_axi_rdata loads at an axi edge with read_address_full set, one axi cycle and so two core edges after the edge
  // at which the read address was taken. Idle must be the state of the core cycle that ends at that earlier edge,
  // which is the older history entry at the load. Nothing is claimed of idle until the history holds two edges.
  logic status_loaded = 1'b0;
  logic snapshot_known = 1'b0;
  logic snapshot_idle;

  always_ff @(posedge axi_clk) begin
    if (read_address_full) begin
      status_loaded <= read_address == ADDR_STATUS;
      snapshot_known <= history_count == 2'd2;
      snapshot_idle <= idle_history[1];
    end
  end

  always_comb begin
    if (status_loaded) begin
      idle_present_set: assert (s_axi_rdata[11]);
      if (snapshot_known) begin
        idle_is_snapshot: assert (s_axi_rdata[10] == snapshot_idle);
      end
    end
  end

endmodule

bind hzf_top hzf_top_status_idle_check u_status_idle_check (
  .core_clk(core_clk),
  .axi_clk(axi_clk),
  .test_mode(test_mode),
  .pipeline_busy(pipeline_busy),
  .queue_empty(queue_empty),
  .read_address_full(u_axi.read_address_full),
  .read_address(u_axi.read_address),
  .s_axi_rdata(s_axi_rdata)
);
