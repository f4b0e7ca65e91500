module hzf_top_status_clocks (
  input wire core_clk,
  input wire axi_clk
);

  // A counter on the solver's global clock sets both clocks, so that core_clk toggles at every step and axi_clk rises
  // at every other rising edge of core_clk. read_slang has no global clock, so this module is read by read_verilog.
  reg [1:0] phase;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

  always @* begin
    core_clock_toggles: assume (core_clk == phase[0]);
    axi_clock_half: assume (axi_clk == (phase[0] ^ phase[1]));
  end

endmodule
