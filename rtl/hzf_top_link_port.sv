module hzf_top_link_port
  import hzf_pkg::*;
(
  input  logic                 clk,
  input  logic                 link_valid,
  output logic                 link_ready,
  input  logic [LINK_BITS-1:0] link_data,
  input  logic                 part_ready,
  output logic                 part_valid,
  output logic [LINK_BITS-1:0] part_data
);

  // ready register, from the partition's look-ahead ready
  // neither register needs a reset, because the partition keeps its ready low and ignores part_valid while
  // its link side is in reset, and the ready register follows within one edge.
  always_ff @(posedge clk) begin
    link_ready <= part_ready;
  end

  // port register, written into the partition's FIFO at the next edge
  always_ff @(posedge clk) begin
    part_valid <= link_valid & link_ready;
  end

  always_ff @(posedge clk) begin
    if (link_valid && link_ready) begin
      part_data <= link_data;
    end
  end

endmodule
