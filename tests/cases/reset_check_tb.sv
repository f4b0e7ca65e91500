`timescale 1ps / 100fs

module reset_check_tb;

  localparam real CORE_HALF_PS = 444.4;
  localparam real LINK_HALF_PS = 500.0;
  localparam int RUN_CYCLES = 400;
  localparam int CHUNKS = 128;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [3:0] link_clk = '0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [3:0] link_rst_n = '0;

  logic chunk_in_valid = 1'b0;
  logic [119:0] chunk_in_data = '0;
  logic route_out_credit = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic s_axi_wvalid = 1'b0;

  logic chunk_in_ready;
  logic route_out_valid;
  logic [127:0] route_out_data;
  logic route_out_up;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic [3:0] link_ready;
  logic [37:0] scan_out;

  int core_cycles = 18;
  int axi_cycles = 9;
  int link_cycles = 16;
  int failures = 0;
  longint release_time;
  int routed = 0;

  hzf_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .chunk_in_valid(chunk_in_valid),
    .chunk_in_ready(chunk_in_ready),
    .chunk_in_data(chunk_in_data),
    .route_out_valid(route_out_valid),
    .route_out_data(route_out_data),
    .route_out_credit(route_out_credit),
    .route_out_up(route_out_up),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(4'hf),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr('0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .link0_clk(link_clk[0]),
    .link0_rst_n(link_rst_n[0]),
    .link0_valid(1'b0),
    .link0_ready(link_ready[0]),
    .link0_data('0),
    .link1_clk(link_clk[1]),
    .link1_rst_n(link_rst_n[1]),
    .link1_valid(1'b0),
    .link1_ready(link_ready[1]),
    .link1_data('0),
    .link2_clk(link_clk[2]),
    .link2_rst_n(link_rst_n[2]),
    .link2_valid(1'b0),
    .link2_ready(link_ready[2]),
    .link2_data('0),
    .link3_clk(link_clk[3]),
    .link3_rst_n(link_rst_n[3]),
    .link3_valid(1'b0),
    .link3_ready(link_ready[3]),
    .link3_data('0),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks
  always #(CORE_HALF_PS) core_clk = ~core_clk;
  always @(posedge core_clk) axi_clk <= ~axi_clk;

  // the link clocks are asynchronous, so each starts at its own phase
  for (genvar die = 0; die < 4; die++) begin : links
    initial begin
      #(130.0 * die + 70.0);
      forever #(LINK_HALF_PS) link_clk[die] = ~link_clk[die];
    end
  end

  // each domain is judged on its falling edge, away from the registers' own edge
  task automatic judge(string domain, string name, logic [3:0] value, int width = 1);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) $display("%s: %s is %s at %0d ps", domain, name,
                                   width == 4 ? $sformatf("%b", value) : $sformatf("%b", value[0]), $time);
    end
  endtask

  task automatic judge_core(string domain);
    judge(domain, "chunk_in_ready", chunk_in_ready);
    judge(domain, "route_out_valid", route_out_valid);
    judge(domain, "route_out_up", route_out_up);
  endtask

  task automatic judge_axi(string domain);
    judge(domain, "s_axi_awready", s_axi_awready);
    judge(domain, "s_axi_wready", s_axi_wready);
    judge(domain, "s_axi_arready", s_axi_arready);
    judge(domain, "s_axi_bvalid", s_axi_bvalid);
    judge(domain, "s_axi_rvalid", s_axi_rvalid);
  endtask

  task automatic judge_links(string domain);
    judge(domain, "link_ready[3:0]", link_ready, 4);
  endtask

  // core reset
  initial begin
    void'($value$plusargs("core_cycles=%d", core_cycles));
    repeat (core_cycles) @(posedge core_clk);
    @(negedge core_clk);
    judge_core("core reset");
    core_rst_n = 1'b1;
  end

  // axi reset
  initial begin
    void'($value$plusargs("axi_cycles=%d", axi_cycles));
    repeat (axi_cycles) @(posedge axi_clk);
    @(negedge axi_clk);
    judge_axi("axi reset");
    axi_rst_n = 1'b1;
  end

  // link resets, each judged once the core reset has acted too, because it also holds the link side
  for (genvar die = 0; die < 4; die++) begin : link_resets
    initial begin
      void'($value$plusargs("link_cycles=%d", link_cycles));
      repeat (link_cycles) @(posedge link_clk[die]);
      wait (core_rst_n);
      @(negedge link_clk[die]);
      judge("link reset", $sformatf("link%0d_ready", die), link_ready[die]);
      link_rst_n[die] = 1'b1;
    end
  end

  // CHECKER written and the filter on, so that chunks read the macros' unknown contents
  task automatic register_write(logic [11:0] address, logic [31:0] data);
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do @(posedge axi_clk); while (!(s_axi_awready && s_axi_wready));
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do @(posedge axi_clk); while (!s_axi_bvalid);
  endtask

  initial begin
    wait (core_rst_n && axi_rst_n && (&link_rst_n));
    register_write(12'h004, 32'h0000_e400);
    register_write(12'h000, 32'h0000_0001);
  end

  // credits and chunks
  initial begin
    logic [11:0] x_min;
    logic [10:0] y_min;
    wait (core_rst_n && axi_rst_n && (&link_rst_n));
    wait (route_out_up === 1'b1);
    repeat (CHUNKS) begin
      @(negedge core_clk);
      route_out_credit = 1'b1;
    end
    @(negedge core_clk);
    route_out_credit = 1'b0;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      x_min = $urandom;
      y_min = $urandom;
      chunk_in_data[11:0] = x_min;
      chunk_in_data[23:12] = (x_min > 4095 - 40 * (chunk % 8)) ? 12'd4095 : x_min + 40 * (chunk % 8);
      chunk_in_data[34:24] = y_min;
      chunk_in_data[45:35] = (y_min > 2047 - 40 * (chunk % 4)) ? 11'd2047 : y_min + 40 * (chunk % 4);
      chunk_in_data[60:46] = $urandom;
      chunk_in_valid = 1'b1;
      do @(posedge core_clk); while (chunk_in_ready !== 1'b1);
      @(negedge core_clk);
      chunk_in_valid = 1'b0;
    end
  end

  // judged on every core cycle from the release on
  initial begin
    wait (core_rst_n && axi_rst_n && (&link_rst_n));
    release_time = $time;
    repeat (RUN_CYCLES) begin
      @(negedge core_clk);
      judge_core("after release");
      judge_axi("after release");
      judge_links("after release");
    end
    $display("resets: core %0d, axi %0d, link %0d cycles, released at %0d ps, then %0d core cycles, %0d routed chunks",
             core_cycles, axi_cycles, link_cycles, release_time, RUN_CYCLES, routed);
    $display("RESET CHECK %s %0d unknown control outputs", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end

  always @(posedge core_clk) if (route_out_valid === 1'b1) routed++;

endmodule
