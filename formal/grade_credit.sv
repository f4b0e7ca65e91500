module hzf_top_output_credit_check
  import hzf_pkg::*;
(
  input logic                   clk,
  input logic                   reset_n,
  input logic [CREDIT_BITS-1:0] credit,
  input logic                   credit_held,
  input logic [7:0]             queue_count,
  input logic                   queue_nonempty
);

  // nothing is claimed before the first reset, since every register powers up unknown
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      credit_held_is_count_not_zero: assert (credit_held == (credit != '0));
      queue_nonempty_is_count_not_zero: assert (queue_nonempty == (queue_count != '0));
    end
  end

endmodule

bind hzf_top_output hzf_top_output_credit_check u_credit_check (.*);
