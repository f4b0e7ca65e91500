module hzf_top_counters_flag_check
  import hzf_pkg::*;
(
  input logic                  clk,
  input logic                  reset_n,
  input logic                  clear,
  input logic [DIES-1:0][31:0] kept_count,
  input logic [DIES-1:0][31:0] dropped_count,
  input logic [DIES-1:0]       kept_low_full,
  input logic [DIES-1:0]       dropped_low_full
);

  // the counter clear sets the flags as the reset does
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar die = 0; die < DIES; die++) begin : g_die
    always_comb begin
      if (reset_seen) begin
        kept_low_full_is_low_half_full: assert (kept_low_full[die] == (kept_count[die][15:0] == 16'hffff));
        dropped_low_full_is_low_half_full: assert (dropped_low_full[die] == (dropped_count[die][15:0] == 16'hffff));
      end
    end
  end

endmodule

bind hzf_top_counters hzf_top_counters_flag_check u_flag_check (.*);
