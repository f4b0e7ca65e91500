`timescale 1ns/1ps

module hzf_scan_enable_check (
  input logic       scan_clk,
  input logic       test_mode,
  input logic       scan_en,
  input logic [1:0] group_a,
  input logic [1:0] group_b
);

  import hzf_bench_pkg::*;

  logic port_at_rise = 0;
  logic group_a_at_rise = 0;
  int edges = 0;

  initial scan_enable_probed = 1;

  function automatic void report(string message);
    probe_failures++;
    if (probe_failures <= 10) $display("BENCH FAIL: %s (%0t)", message, $realtime);
  endfunction

  // values as the chain flops sample them, before the edge's own updates
  always @(posedge scan_clk) begin
    if (test_mode !== 1'b1) edges = 0;
    else edges++;
    if (edges > 2) begin
      if (group_a[0] !== group_a[1]) report($sformatf("group A partitions disagree on scan_en: %b", group_a));
      if (group_a[0] !== port_at_rise) begin
        report($sformatf("group A's scan_en is %b at a rising edge, the port was %b at the rising edge before",
                         group_a[0], port_at_rise));
      end
      if (scan_en !== port_at_rise) scan_enable_changes++;
    end
    port_at_rise = scan_en;
    group_a_at_rise = group_a[0];
  end

  always @(negedge scan_clk) begin
    if (edges > 2) begin
      if (group_b[0] !== group_b[1]) report($sformatf("group B partitions disagree on scan_en: %b", group_b));
      if (group_b[0] !== group_a_at_rise) begin
        report($sformatf("group B's scan_en is %b at a falling edge, group A's was %b at the rising edge before",
                         group_b[0], group_a_at_rise));
      end
    end
  end

endmodule

// Only the project's own builds list this file. The sign-off bench must not reach inside the design, so the probe
// reports through the bench package instead of through the testbench.
bind hzf_top hzf_scan_enable_check u_scan_enable_check (
  .scan_clk(scan_clk),
  .test_mode(test_mode),
  .scan_en(scan_en),
  .group_a({u_part2.scan_en, u_part0.scan_en}),
  .group_b({u_part3.scan_en, u_part1.scan_en})
);
