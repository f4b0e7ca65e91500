`timescale 1ps / 100fs

module axi_reset_tb;
  import hzf_pkg::*;

  localparam real CORE_HALF_PS = 444.4;
  localparam real LINK_HALF_PS = 500.0;
  localparam real SCAN_HALF_PS = 1250.0;
  localparam int HANDSHAKE_EDGES = 40;
  localparam int HELD_EDGES = 20;
  localparam int RESET_EDGES = 14;
  localparam int AFTER_EDGES = 12;
  localparam int SHOWN_EDGES = 5;

  // +test_mode runs every domain on scan_clk with the reset synchronizers bypassed
  bit test_mode = $test$plusargs("test_mode");

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] link_clk = '0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [3:0] link_rst_n = '0;

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b0;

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

  int failures = 0;
  int cases = 0;
  real slave_period;

  hzf_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .chunk_in_valid(1'b0),
    .chunk_in_ready(chunk_in_ready),
    .chunk_in_data('0),
    .route_out_valid(route_out_valid),
    .route_out_data(route_out_data),
    .route_out_credit(1'b0),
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
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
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
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks, the functional ones held low in the test modes
  always #(CORE_HALF_PS) if (!test_mode) core_clk = ~core_clk;
  always @(posedge core_clk) axi_clk <= ~axi_clk;
  always #(SCAN_HALF_PS) if (test_mode) scan_clk = ~scan_clk;

  for (genvar die = 0; die < 4; die++) begin : links
    initial begin
      #(130.0 * die + 70.0);
      forever #(LINK_HALF_PS) if (!test_mode) link_clk[die] = ~link_clk[die];
    end
  end

  // the register slave's clock in each mode
  wire slave_clk = test_mode ? scan_clk : axi_clk;

  task automatic fail(string message);
    failures++;
    if (failures <= 30) $display("FAIL at %0d ps: %s", $time, message);
  endtask

  // both valids low, judged 1 ps after the event named
  task automatic expect_low(string name, string event_name);
    #1;
    if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
      fail($sformatf("%s: s_axi_bvalid %b, s_axi_rvalid %b %s", name, s_axi_bvalid, s_axi_rvalid, event_name));
    end
  endtask

  // a write or read offered at a falling edge, with the edge count at which it was taken
  task automatic offer_write(logic [11:0] address, logic [31:0] data, output int taken);
    @(negedge slave_clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    taken = 0;
    for (int edge_count = 1; edge_count <= HANDSHAKE_EDGES && taken == 0; edge_count++) begin
      @(posedge slave_clk);
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) taken = edge_count;
    end
    if (taken == 0) fail($sformatf("write to %03h not taken", address));
    @(negedge slave_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic offer_read(logic [11:0] address, output int taken);
    @(negedge slave_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    taken = 0;
    for (int edge_count = 1; edge_count <= HANDSHAKE_EDGES && taken == 0; edge_count++) begin
      @(posedge slave_clk);
      if (s_axi_arready === 1'b1) taken = edge_count;
    end
    if (taken == 0) fail($sformatf("read of %03h not taken", address));
    @(negedge slave_clk);
    s_axi_arvalid = 1'b0;
  endtask

  // a whole access with the response taken at once
  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] value);
    int taken;
    bit answered = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    if (write) offer_write(address, data, taken);
    else offer_read(address, taken);
    for (int edge_count = 0; edge_count < HANDSHAKE_EDGES && !answered; edge_count++) begin
      @(posedge slave_clk);
      answered = write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1;
      value = s_axi_rdata;
    end
    if (!answered) fail($sformatf("no response to the access of %03h", address));
    @(negedge slave_clk);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(posedge slave_clk);
  endtask

  // With respond_first the response is awaited and held for HELD_EDGES, and the AXI reset falls a quarter of the
  // slave's period after an edge. Otherwise it falls half a period after the edge that took the access, before that
  // access's response. It rises a quarter of a period after an edge.
  task automatic reset_case(string name, bit write, logic [11:0] address, logic [31:0] data, bit respond_first);
    int taken;
    bit responded = 1'b0;
    logic at_assertion;
    string levels = "";
    cases++;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (write) offer_write(address, data, taken);
    else offer_read(address, taken);
    if (respond_first) begin
      for (int edge_count = 0; edge_count < HANDSHAKE_EDGES && !responded; edge_count++) begin
        @(negedge slave_clk);
        responded = write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1;
      end
      if (!responded) fail($sformatf("%s: no response before the reset", name));
      wait_edges(HELD_EDGES);
      #(slave_period / 4.0);
    end
    axi_rst_n = 1'b0;
    expect_low(name, "at the reset's assertion");
    at_assertion = write ? s_axi_bvalid : s_axi_rvalid;
    for (int edge_count = 1; edge_count <= RESET_EDGES; edge_count++) begin
      @(posedge slave_clk);
      expect_low(name, $sformatf("after edge %0d of the reset", edge_count));
      if (edge_count <= SHOWN_EDGES) levels = {levels, $sformatf(" %b", write ? s_axi_bvalid : s_axi_rvalid)};
    end
    #(slave_period / 4.0);
    axi_rst_n = 1'b1;
    expect_low(name, "at the reset's release");
    for (int edge_count = 1; edge_count <= AFTER_EDGES; edge_count++) begin
      @(posedge slave_clk);
      expect_low(name, $sformatf("after edge %0d from the release", edge_count));
    end
    $display("case %s: %s %b at the assertion, then%s after edges 1 to %0d", name,
             write ? "s_axi_bvalid" : "s_axi_rvalid", at_assertion, levels, SHOWN_EDGES);
  endtask

  // power-up resets, in slave, core and link cycles of the functional clocks or in scan cycles
  initial begin
    logic [31:0] status;
    int waited;
    waited = 0;
    slave_period = test_mode ? 2.0 * SCAN_HALF_PS : 4.0 * CORE_HALF_PS;
    fork
      begin
        if (test_mode) repeat (18) @(posedge scan_clk);
        else repeat (18) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (9) @(posedge slave_clk);
        @(negedge slave_clk);
        axi_rst_n = 1'b1;
      end
      begin
        if (test_mode) repeat (16) @(posedge scan_clk);
        else repeat (16) @(posedge link_clk[0]);
        link_rst_n = '1;
      end
    join
    wait_edges(4);

    // configuration applied, so that the core is idle
    access(1'b1, ADDR_CHECKER, 32'h0000_e400, status);
    access(1'b1, ADDR_CTRL, 32'h0000_0001, status);
    do begin
      access(1'b0, ADDR_STATUS, '0, status);
      waited++;
    end while (status[8] !== 1'b0 && waited < 50);
    if (status[8] !== 1'b0) fail("STATUS.apply_pending never cleared");

    reset_case("write CTRL, response held", 1'b1, ADDR_CTRL, 32'h0000_0001, 1'b1);
    reset_case("read CHECKER, response held", 1'b0, ADDR_CHECKER, '0, 1'b1);
    reset_case("read KEPT_0, response held", 1'b0, ADDR_COUNTERS, '0, 1'b1);
    reset_case("write ERROR, response held", 1'b1, ADDR_ERROR, 32'h0000_001f, 1'b1);
    reset_case("write CTRL taken at the edge before the reset", 1'b1, ADDR_CTRL, 32'h0000_0001, 1'b0);
    reset_case("read CHECKER taken at the edge before the reset", 1'b0, ADDR_CHECKER, '0, 1'b0);

    $display("AXI RESET %s %0d cases in the %s mode, %0d failures", failures == 0 ? "PASS" : "FAIL", cases,
             test_mode ? "test" : "functional", failures);
    $finish;
  end

  initial begin
    #(20_000_000);
    $display("AXI RESET FAIL: the test did not end within 20 us");
    $finish;
  end

endmodule
