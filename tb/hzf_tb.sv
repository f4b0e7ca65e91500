`timescale 1ns/1ps

module hzf_tb;

  import hzf_model_pkg::*;
  import hzf_bench_pkg::*;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 18;
  localparam int AXI_RESET_CYCLES = 9;
  localparam int LINK_RESET_CYCLES = 16;

  localparam int LATENCY_CYCLES = 9;
  localparam int LINK_FIFO_DEPTH = 16;
  localparam int QUEUE_DEPTH = 128;
  localparam int CREDIT_LIMIT = 255;
  localparam int AXI_TIMEOUT_CYCLES = 400;

  // inputs change this long after the edge that samples them
  localparam realtime DRIVE = 0.1;

  // Every path from the input register to the output register crosses once from group A (rising edge) to group B
  // (falling edge), so a chunk taken at scan edge n leaves on the falling edge after edge n + 8.
  localparam realtime SCAN_PERIOD = 2.5;
  localparam int SCAN_LATENCY_CYCLES = 8;

  typedef struct packed {
    bit [119:0] chunk;
    longint accepted;
    bit [1:0] options;
    bit [2:0][3:0] route;
    bit [2:0][3:0] may;
    bit [2:0][3:0] must;
    bit lost_ok;
  } expect_t;

  typedef struct packed {
    bit [119:0] chunk;
    longint accepted;
  } flight_t;

  typedef struct packed {
    longint at;
    bit [3:0] kept;
    bit [3:0] removed;
  } increment_t;

  // ports

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic chunk_in_valid = 0;
  logic chunk_in_ready;
  logic [119:0] chunk_in_data = 0;
  logic route_out_valid;
  logic [127:0] route_out_data;
  logic route_out_credit;
  logic route_out_up;
  logic axi_clk = 0;
  logic axi_rst_n = 0;
  logic [11:0] s_axi_awaddr = 0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [11:0] s_axi_araddr = 0;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic link_clk [4];
  logic link_rst_n [4];
  logic link_valid [4];
  logic link_ready [4];
  logic [47:0] link_data [4];
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [37:0] scan_in = 0;
  logic [37:0] scan_out;

  logic credit_pulse = 0;
  logic credit_echo = 0;

  assign route_out_credit = credit_pulse | (credit_echo & route_out_valid);

  // In the scan run the bench's own clocks follow scan_clk, group B's links on its falling edge, while the
  // design's functional clock ports are held low.
  bit scan_run = 0;
  logic core_clk_port;
  logic axi_clk_port;
  logic link_clk_port [4];

  assign core_clk_port = scan_run ? 1'b0 : core_clk;
  assign axi_clk_port = scan_run ? 1'b0 : axi_clk;
  for (genvar d = 0; d < 4; d++) begin : link_port
    assign link_clk_port[d] = scan_run ? 1'b0 : link_clk[d];
  end

  hzf_top dut (
    .core_clk(core_clk_port),
    .core_rst_n(core_rst_n),
    .chunk_in_valid(chunk_in_valid),
    .chunk_in_ready(chunk_in_ready),
    .chunk_in_data(chunk_in_data),
    .route_out_valid(route_out_valid),
    .route_out_data(route_out_data),
    .route_out_credit(route_out_credit),
    .route_out_up(route_out_up),
    .axi_clk(axi_clk_port),
    .axi_rst_n(axi_rst_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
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
    .link0_clk(link_clk_port[0]),
    .link0_rst_n(link_rst_n[0]),
    .link0_valid(link_valid[0]),
    .link0_ready(link_ready[0]),
    .link0_data(link_data[0]),
    .link1_clk(link_clk_port[1]),
    .link1_rst_n(link_rst_n[1]),
    .link1_valid(link_valid[1]),
    .link1_ready(link_ready[1]),
    .link1_data(link_data[1]),
    .link2_clk(link_clk_port[2]),
    .link2_rst_n(link_rst_n[2]),
    .link2_valid(link_valid[2]),
    .link2_ready(link_ready[2]),
    .link2_data(link_data[2]),
    .link3_clk(link_clk_port[3]),
    .link3_rst_n(link_rst_n[3]),
    .link3_valid(link_valid[3]),
    .link3_ready(link_ready[3]),
    .link3_data(link_data[3]),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // outputs are sampled half a cycle before the edge that takes them
  logic sampled_chunk_in_ready = 0;
  logic sampled_route_out_valid = 0;
  logic [127:0] sampled_route_out_data = 0;
  logic sampled_route_out_up = 0;
  logic sampled_s_axi_awready = 0;
  logic sampled_s_axi_wready = 0;
  logic [1:0] sampled_s_axi_bresp = 0;
  logic sampled_s_axi_bvalid = 0;
  logic sampled_s_axi_arready = 0;
  logic [31:0] sampled_s_axi_rdata = 0;
  logic [1:0] sampled_s_axi_rresp = 0;
  logic sampled_s_axi_rvalid = 0;
  logic sampled_link_ready [4] = '{default: 1'b0};

  always @(negedge core_clk) begin
    sampled_chunk_in_ready = chunk_in_ready;
    if (!scan_run) begin
      sampled_route_out_valid = route_out_valid;
      sampled_route_out_data = route_out_data;
      sampled_route_out_up = route_out_up;
    end
    sampled_s_axi_awready = s_axi_awready;
    sampled_s_axi_wready = s_axi_wready;
    sampled_s_axi_bresp = s_axi_bresp;
    sampled_s_axi_bvalid = s_axi_bvalid;
    sampled_s_axi_arready = s_axi_arready;
    sampled_s_axi_rdata = s_axi_rdata;
    sampled_s_axi_rresp = s_axi_rresp;
    sampled_s_axi_rvalid = s_axi_rvalid;
  end

  for (genvar d = 0; d < 4; d++) begin : link_sample
    always @(negedge link_clk[d]) sampled_link_ready[d] = link_ready[d];
  end

  // run state

  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.8888;
  real watchdog_ns = 100000.0;
  longint cycle = 0;
  int failures = 0;
  int reported = 0;
  int report_limit = 25;
  bit started = 0;
  bit checking = 0;
  bit reset_acted = 0;
  bit verbose = 0;

  random_source random;
  model exact;
  die_tracker trackers[4];
  die_source sources[4];
  config_history configs;
  register_model registers;

  // chunk source, with the number of the last clear that the front end issued
  bit chunk_stream = 0;
  bit [7:0] issued_clear_number = 0;
  int chunk_valid_percent = 100;
  int chunk_window_percent = 60;
  int chunk_region_percent = 25;
  int chunk_reversed_percent = 3;
  bit [119:0] chunk_queue[$];
  int chunk_sequence = 0;
  longint chunks_accepted = 0;
  longint last_accept_cycle = 0;
  int longest_accept_gap = 0;
  flight_t flights[$];
  expect_t expects[$];

  // results
  longint chunks_out = 0;
  longint last_output_cycle = 0;
  longint chunks_dropped = 0;
  longint verdicts = 0;
  longint verdicts_exact = 0;
  longint verdicts_removed = 0;
  bit latency_probe = 0;
  int latency_samples = 0;
  int latency_min = 1000;
  int latency_max = 0;
  increment_t increments[$];
  bit outcome_log = 0;
  longint outcome_accepted[$];
  bit [3:0] outcome_removed[$];
  bit [31:0] watched_chunk = 0;
  bit watched_left = 0;
  int watched_edge = -1;
  longint counter_clear_lb = 0;
  longint counter_clear_ub = 0;

  // router
  int router_buffers = 64;
  int router_occupied = 0;
  int router_pending = 0;
  int router_granted = 0;
  int router_drain_percent = 100;
  bit router_hold = 0;
  int router_extra = 0;
  bit router_up = 0;
  longint router_up_rise = -1;

  // links
  bit link_traffic [4];
  int link_valid_percent [4];
  bit [47:0] link_queue [4][$];
  longint link_offered [4] = '{default: 0};
  longint link_stalls [4] = '{default: 0};
  bit link_measure = 0;
  int link_reset_age [4] = '{default: 0};
  int link_edges [4] = '{default: 0};
  int link_low_run [4] = '{default: 0};
  int link_high_edges [4] = '{default: 0};
  int core_link_low [4] = '{default: 0};
  int core_link_high [4] = '{default: 0};
  bit link_first_offer [4] = '{default: 0};
  int core_low_run = 0;
  int core_high_edges = 0;
  int link_low_core [4] = '{default: 0};
  longint link_reset_third_edge [4] = '{default: -1};
  // the top's synchronized core reset, which follows core_rst_n at the second core edge
  bit core_sync_low = 0;
  longint core_reset_start = -1;
  realtime core_reset_time = 0;
  bit core_in_reset = 1;
  bit axi_in_reset = 1;

  // errors
  longint error_clear_lb [5];
  longint error_clear_ub [5];
  longint credit_error_lb = NEVER;
  longint credit_error_ub = NEVER;

  // reported once, since every STATUS read repeats it
  int status_written_wrong = 0;

  // axi windows
  longint write_lb = 0;
  longint write_ub = 0;
  longint write_taken = 0;
  longint read_lb = 0;
  longint read_ub = 0;

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    failures++;
    reported++;
    if (reported <= report_limit) $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
  endfunction

  // clocks

  function automatic bit scan_requested();
    string name;
    return $value$plusargs("test=%s", name) && name == "scan";
  endfunction

  initial begin
    realtime edge_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    scan_run = scan_requested();
    test_mode = scan_run;
    edge_time = 2.0;
    #(edge_time);
    while (scan_run) begin
      scan_clk = 1;
      core_clk = 1;
      axi_clk = 1;
      for (int d = 0; d < 4; d++) link_clk[d] = d % 2 == 0;
      edge_time += SCAN_PERIOD / 2.0;
      #(edge_time - $realtime);
      scan_clk = 0;
      core_clk = 0;
      axi_clk = 0;
      for (int d = 0; d < 4; d++) link_clk[d] = d % 2 != 0;
      edge_time += SCAN_PERIOD / 2.0;
      #(edge_time - $realtime);
    end
    forever begin
      core_clk = 1;
      axi_clk = ~axi_clk;
      edge_time += period_ns / 2.0;
      #(edge_time - $realtime);
      core_clk = 0;
      edge_time += period_ns / 2.0;
      #(edge_time - $realtime);
    end
  end

  for (genvar d = 0; d < 4; d++) begin : link_clock
    initial begin
      link_clk[d] = 0;
      #(0.25 + 0.237 * d);
      if (!scan_requested()) begin
        forever begin
          link_clk[d] = ~link_clk[d];
          #0.5;
        end
      end
    end
  end

  initial begin
    #1;
    forever begin
      #100;
      if ($realtime > watchdog_ns) begin
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // chunks

  function automatic bit [119:0] shaped_chunk(int shape);
    int tx_min;
    int tx_max;
    int ty_min;
    int ty_max;
    int rx_min;
    int ry_min;
    int width;
    int height;
    int x_min;
    int x_max;
    int y_min;
    int y_max;
    int die;
    int z;
    int truth;
    bit [50:0] tag;
    config_t cfg;

    cfg = configs.current();
    if (shape == 0) begin
      tx_min = random.range(0, 127);
      tx_max = tx_min + random.range(0, 3);
      if (tx_max > 127) tx_max = 127;
      ty_min = random.range(0, 63);
      ty_max = random.range(ty_min, (ty_min & ~1) + 3);
      if (ty_max > 63) ty_max = 63;
      x_min = 32 * tx_min + random.range(0, 31);
      x_max = 32 * tx_max + random.range(0, 31);
      if (x_max < x_min) x_max = x_min;
      y_min = 32 * ty_min + random.range(0, 31);
      y_max = 32 * ty_max + random.range(0, 31);
      if (y_max < y_min) y_max = y_min;
    end else if (shape == 1) begin
      case (random.range(0, 6))
        0: begin width = 1; height = 2; end
        1: begin width = 2; height = 1; end
        2: begin width = 1; height = 3; end
        3: begin width = 3; height = 1; end
        4: begin width = 1; height = 4; end
        5: begin width = 4; height = 1; end
        default: begin width = 2; height = 2; end
      endcase
      rx_min = random.range(0, 32 - width);
      ry_min = random.range(0, 16 - height);
      x_min = 128 * rx_min + random.range(0, 127);
      x_max = 128 * (rx_min + width - 1) + random.range(0, 127);
      if (x_max < x_min) x_max = x_min;
      y_min = 128 * ry_min + random.range(0, 127);
      y_max = 128 * (ry_min + height - 1) + random.range(0, 127);
      if (y_max < y_min) y_max = y_min;
    end else if (shape == 2) begin
      x_min = random.range(0, 3000);
      x_max = x_min + random.range(300, 1095);
      y_min = random.range(0, 1500);
      y_max = y_min + random.range(130, 547);
    end else begin
      x_min = random.range(1, 4095);
      x_max = random.range(0, x_min - 1);
      y_min = random.range(0, 2047);
      y_max = random.range(0, 2047);
    end

    // depth near the owner's bounds, so that verdicts go both ways
    die = owner(cfg, x_min >> 7, y_min >> 7);
    if (shape == 0) begin
      truth = cfg.reverse_z ? sources[die].tile_zmin[x_min >> 5][y_min >> 5] : sources[die].tile_zmax[x_min >> 5][y_min >> 5];
    end else begin
      truth = cfg.reverse_z ? sources[die].region_zmin[x_min >> 7][y_min >> 7] : sources[die].region_zmax[x_min >> 7][y_min >> 7];
    end
    if (random.chance(25)) z = random.range(0, 32767);
    else z = truth + random.range(-40, 40);
    if (z < 0) z = 0;
    if (z > 32767) z = 32767;
    chunk_sequence++;
    tag = {19'(random.next()), 32'(chunk_sequence)};
    return make_chunk(12'(x_min), 12'(x_max), 11'(y_min), 11'(y_max), 15'(z), issued_clear_number, tag);
  endfunction

  function automatic bit [119:0] random_chunk();
    int pick;
    pick = random.range(0, 99);
    if (pick < chunk_reversed_percent) return shaped_chunk(3);
    pick = random.range(0, 99);
    if (pick < chunk_window_percent) return shaped_chunk(0);
    if (pick < chunk_window_percent + chunk_region_percent) return shaped_chunk(1);
    return shaped_chunk(2);
  endfunction

  function automatic bit [119:0] with_tag(bit [119:0] chunk);
    chunk_sequence++;
    chunk[119:69] = {19'(random.next()), 32'(chunk_sequence)};
    chunk[68:61] = issued_clear_number;
    return chunk;
  endfunction

  // the sequence number in the tag names a chunk in messages and in the scoreboard
  function automatic bit [31:0] chunk_id(bit [119:0] chunk);
    return chunk[100:69];
  endfunction

  // expected outcome, judged once every read of the chunk has happened

  function automatic expect_t judge_chunk(flight_t flight);
    expect_t result;
    config_t options[$];
    footprint_t fp;
    test_kind_t kind;
    verdict_t verdict;
    longint first;
    longint last;

    first = flight.accepted + 1;
    last = flight.accepted + 7;
    configs.candidates(flight.accepted + 1, options);
    result = '0;
    result.chunk = flight.chunk;
    result.accepted = flight.accepted;
    result.options = 0;
    fp = footprint(flight.chunk);
    foreach (options[i]) begin
      if (i >= 3) break;
      kind = test_kind(options[i], fp);
      result.route[i] = route_mask(options[i], fp);
      for (int d = 0; d < 4; d++) begin
        if (!result.route[i][d] || kind == TEST_NONE) continue;
        verdict = trackers[d].judge(options[i], fp, kind, first, last);
        result.may[i][d] = verdict.any;
        result.must[i][d] = verdict.all;
      end
      result.options++;
    end
    verdicts++;
    if (result.options == 1 && result.may[0] == result.must[0]) verdicts_exact++;
    else if (verbose) begin
      note($sformatf("chunk %0h tiles %0d-%0d x %0d-%0d z %0d options %0d route %b may %b must %b",
                     chunk_id(flight.chunk), fp.tile_x_min, fp.tile_x_max, fp.tile_y_min, fp.tile_y_max, fp.z_near,
                     result.options, result.route[0], result.may[0], result.must[0]));
    end
    return result;
  endfunction

  function automatic bit droppable(expect_t e);
    for (int i = 0; i < e.options; i++) begin
      if ((e.route[i] & ~e.may[i]) == 0) return 1;
    end
    return 0;
  endfunction

  function automatic void count_outcome(longint accepted, bit [3:0] kept, bit [3:0] removed);
    increment_t entry;
    entry.at = accepted + LATENCY_CYCLES;
    entry.kept = kept;
    entry.removed = removed;
    if (entry.at < counter_clear_lb) return;
    increments.push_back(entry);
  endfunction

  function automatic void resolve_dropped(expect_t e);
    for (int i = 0; i < e.options; i++) begin
      if ((e.route[i] & ~e.may[i]) == 0) begin
        chunks_dropped++;
        verdicts_removed++;
        count_outcome(e.accepted, 4'b0, e.route[i]);
        return;
      end
    end
  endfunction

  function automatic void check_output(bit [127:0] data);
    expect_t e;
    bit [3:0] kept;
    bit [3:0] removed;
    bit matched;
    int latency;

    if (expects.size() == 0) begin
      fail($sformatf("routed chunk with tag %0h was not expected", chunk_id(data[119:0])));
      return;
    end
    while (expects.size() > 0 && chunk_id(expects[0].chunk) != chunk_id(data[119:0])) begin
      e = expects.pop_front();
      if (e.lost_ok) continue;
      if (!droppable(e)) fail($sformatf("chunk %0h is missing before chunk %0h", chunk_id(e.chunk), chunk_id(data[119:0])));
      else resolve_dropped(e);
    end
    if (expects.size() == 0) begin
      fail($sformatf("routed chunk %0h is out of order or unknown", chunk_id(data[119:0])));
      return;
    end
    e = expects.pop_front();
    kept = data[123:120];
    removed = data[127:124];
    if (data[119:0] !== e.chunk) fail($sformatf("chunk %0h left with changed fields", chunk_id(e.chunk)));
    matched = 0;
    for (int i = 0; i < e.options; i++) begin
      if ((kept | removed) == e.route[i] && (kept & removed) == 0 && kept != 0
          && (removed & ~e.may[i]) == 0 && (e.must[i] & ~removed) == 0) matched = 1;
    end
    if (!matched) begin
      fail($sformatf("chunk %0h left with mask %b removed %b, expected route %b may %b must %b (options %0d)",
                     chunk_id(e.chunk), kept, removed, e.route[0], e.may[0], e.must[0], e.options));
      if (verbose) begin
        note($sformatf("chunk %0h taken at %0d", chunk_id(e.chunk), e.accepted));
        for (int d = 0; d < 4; d++) trackers[d].dump();
      end
    end
    if (outcome_log) begin
      outcome_accepted.push_back(e.accepted);
      outcome_removed.push_back(removed);
    end
    if (watched_chunk != 0 && chunk_id(e.chunk) == watched_chunk) watched_left = 1;
    if (removed != 0) verdicts_removed++;
    chunks_out++;
    last_output_cycle = cycle;
    count_outcome(e.accepted, kept, removed);
    latency = int'(cycle - 1 - e.accepted);
    if (latency_probe) begin
      latency_samples++;
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
    end
    if (latency < LATENCY_CYCLES) fail($sformatf("chunk %0h left after %0d cycles", chunk_id(e.chunk), latency));
  endfunction

  // core domain: reset edges, intake, scoreboard and router

  always @(posedge core_clk) begin
    longint now;
    flight_t flight;
    bit taken;
    now = cycle;
    cycle <= cycle + 1;

    if (core_rst_n === 1'b0) begin
      if (core_high_edges > 0) core_low_run = 0;
      core_high_edges = 0;
      core_low_run++;
    end else core_high_edges++;
    // nonblocking, as in the synchronizer, so that a link edge at the same instant still sees the old value
    if (core_rst_n === 1'b0 && core_low_run == 2) core_sync_low <= 1;
    if (core_rst_n === 1'b1 && core_high_edges == 2) core_sync_low <= 0;
    for (int d = 0; d < 4; d++) begin
      if (link_rst_n[d] === 1'b0) link_low_core[d]++;
      else link_low_core[d] = 0;
      if (link_low_core[d] == 3) link_reset_third_edge[d] = now;
    end

    if (started && !scan_run) begin
      // intake
      taken = chunk_in_valid && sampled_chunk_in_ready === 1'b1;
      if (checking && !core_in_reset && $isunknown({sampled_chunk_in_ready, sampled_route_out_valid, sampled_route_out_up})) begin
        fail("chunk or route control output is unknown");
      end
      if (core_window(3, 2) && sampled_chunk_in_ready !== 1'b0) fail("chunk_in_ready high at a core edge of the reset");
      if (core_window(4, 3) && {sampled_route_out_valid, sampled_route_out_up} !== 2'b00) begin
        fail("route_out_valid or route_out_up high at a core edge of the reset");
      end
      if (core_low_run >= 4 && core_high_edges == 4 && sampled_route_out_up !== 1'b1) begin
        fail("route_out_up low at the fourth core edge after the reset");
      end
      if (taken) begin
        if (watched_chunk != 0 && chunk_id(chunk_in_data) == watched_chunk) watched_edge = core_high_edges;
        flight.chunk = chunk_in_data;
        flight.accepted = now;
        flights.push_back(flight);
        chunks_accepted++;
        if (now - last_accept_cycle > longest_accept_gap) longest_accept_gap = int'(now - last_accept_cycle);
        last_accept_cycle = now;
      end
      if (taken || !chunk_in_valid) begin
        if (chunk_queue.size() > 0) begin
          chunk_in_valid <= #(DRIVE) 1;
          chunk_in_data <= #(DRIVE) chunk_queue.pop_front();
        end else if (chunk_stream && random.chance(chunk_valid_percent)) begin
          chunk_in_valid <= #(DRIVE) 1;
          chunk_in_data <= #(DRIVE) random_chunk();
        end else begin
          chunk_in_valid <= #(DRIVE) 0;
        end
      end

      // verdicts are judged once the last read is over
      for (int d = 0; d < 4; d++) trackers[d].retire(now - 7);
      while (flights.size() > 0 && flights[0].accepted <= now - 8) begin
        expects.push_back(judge_chunk(flights.pop_front()));
      end
      if (now % 256 == 0) for (int d = 0; d < 4; d++) trackers[d].prune(now);

      // routed chunks and the router, once reset has acted
      if (core_rst_n === 1'b0 && now - core_reset_start > 4) reset_acted = 1;
      if (reset_acted && sampled_route_out_valid === 1'b1) begin
        if (router_granted <= 0) fail("routed chunk sent without a credit");
        router_granted--;
        router_occupied++;
        if (router_occupied > router_buffers) fail("router buffers overrun");
        check_output(sampled_route_out_data);
        if (credit_echo) router_occupied--;
      end
      if (route_out_credit === 1'b1 && router_up) begin
        router_granted++;
        if (router_granted > CREDIT_LIMIT) begin
          router_granted = CREDIT_LIMIT;
          credit_error_lb = now;
          credit_error_ub = now + ERROR_STRETCH_CYCLES;
        end
      end
      if (!reset_acted || sampled_route_out_up !== 1'b1) begin
        router_up = 0;
        router_granted = 0;
      end else if (!router_up) begin
        router_up = 1;
        router_up_rise = now;
        router_pending = router_buffers - router_occupied;
      end
      if (!credit_echo && router_occupied > 0 && !router_hold && random.chance(router_drain_percent)) begin
        router_occupied--;
        router_pending++;
      end
      if (router_up && router_extra > 0) begin
        credit_pulse <= #(DRIVE) 1;
        router_extra--;
      end else if (router_up && router_pending > 0 && !router_hold) begin
        credit_pulse <= #(DRIVE) 1;
        router_pending--;
      end else begin
        credit_pulse <= #(DRIVE) 0;
      end
    end
  end

  // links

  for (genvar d = 0; d < 4; d++) begin : link_driver
    always @(posedge link_clk[d]) begin
      bit taken;
      bit ready_known;
      if (started) begin
        taken = link_valid[d] && sampled_link_ready[d] === 1'b1;
        if (checking && link_rst_n[d] && !core_in_reset && $isunknown(sampled_link_ready[d])) fail($sformatf("link %0d ready is unknown", d));
        if (!link_rst_n[d]) link_reset_age[d]++;
        else link_reset_age[d] = 0;
        if (link_edges[d] < 3) link_edges[d]++;
        // the scan enable registers have no reset, so each group's first edge after power-up may shift the ready
        // register instead of loading it, and linkN_ready is known only from the third link edge
        ready_known = !scan_run || link_edges[d] > 2;
        if (link_rst_n[d]) link_high_edges[d]++;
        else begin
          if (link_high_edges[d] > 0) link_low_run[d] = 0;
          link_high_edges[d] = 0;
          link_low_run[d]++;
        end
        if (core_sync_low) begin
          if (core_link_high[d] > 0) core_link_low[d] = 0;
          core_link_high[d] = 0;
          core_link_low[d]++;
        end else core_link_high[d]++;
        if (scan_run) begin
          if (ready_known && link_reset_age[d] > 1 && sampled_link_ready[d] !== 1'b0) begin
            fail($sformatf("link %0d ready in link reset", d));
          end
          if (ready_known && core_rst_n === 1'b0 && $realtime - core_reset_time > SCAN_PERIOD + DRIVE
              && sampled_link_ready[d] !== 1'b0) begin
            fail($sformatf("link %0d ready in core reset", d));
          end
        end else begin
          if (link_window(d) && sampled_link_ready[d] !== 1'b0) begin
            fail($sformatf("link %0d ready at a link edge of its reset", d));
          end
          if (core_link_window(d) && sampled_link_ready[d] !== 1'b0) begin
            fail($sformatf("link %0d ready at a link edge of the core reset", d));
          end
        end
        if (taken && link_first_offer[d] && link_rst_n[d]) begin
          link_first_offer[d] = 0;
          if (link_high_edges[d] != 4) begin
            fail($sformatf("link %0d took its first message at the link edge %0d after its reset", d, link_high_edges[d]));
          end
        end
        if (link_measure && link_valid[d]) begin
          link_offered[d]++;
          if (!taken) link_stalls[d]++;
        end
        if (taken) begin
          trackers[d].accept(link_data[d], configs.current(), cycle);
          if (scan_run) void'(exact.link(d, link_data[d]));
        end
        if (taken || !link_valid[d]) begin
          if (link_queue[d].size() > 0) begin
            link_valid[d] <= #(DRIVE) 1;
            link_data[d] <= #(DRIVE) link_queue[d].pop_front();
          end else if (link_traffic[d] && random.chance(link_valid_percent[d])) begin
            link_valid[d] <= #(DRIVE) 1;
            link_data[d] <= #(DRIVE) sources[d].next_message();
          end else begin
            link_valid[d] <= #(DRIVE) 0;
          end
        end
      end
    end
  end

  // scan run: intake on group A's edge, routed chunks and credits on group B's

  typedef struct packed {
    bit [127:0] data;
    longint due;
    bit timed;
  } routed_t;

  routed_t scan_expects[$];
  bit scan_timed = 1;
  realtime core_release_time = 0;
  int group_b_edges = 0;

  always @(posedge core_clk) begin
    bit taken;
    result_t result;
    routed_t entry;
    if (started && scan_run) begin
      taken = chunk_in_valid && sampled_chunk_in_ready === 1'b1;
      if (core_rst_n === 1'b0 && $realtime - SCAN_PERIOD / 2.0 > core_reset_time + DRIVE && sampled_chunk_in_ready !== 1'b0) begin
        fail("chunk_in_ready high in core reset");
      end
      if (checking && !core_in_reset && $isunknown(sampled_chunk_in_ready)) fail("chunk_in_ready is unknown");
      if (taken) begin
        chunks_accepted++;
        result = exact.evaluate(chunk_in_data);
        exact.count(result);
        verdicts++;
        verdicts_exact++;
        if (result.removed != 0) verdicts_removed++;
        if (result.dropped) begin
          chunks_dropped++;
        end else begin
          entry.data = {result.removed, result.final_mask, chunk_in_data};
          entry.due = cycle + SCAN_LATENCY_CYCLES;
          entry.timed = scan_timed;
          scan_expects.push_back(entry);
        end
      end
      if (taken || !chunk_in_valid) begin
        if (chunk_queue.size() > 0) begin
          chunk_in_valid <= #(DRIVE) 1;
          chunk_in_data <= #(DRIVE) chunk_queue.pop_front();
        end else begin
          chunk_in_valid <= #(DRIVE) 0;
        end
      end
    end
  end

  // Group B's outputs are sampled a quarter period after the falling edge, before the next rising edge, so that an
  // output launched on the rising edge shows up one sample late.
  always @(negedge core_clk) begin
    longint index;
    routed_t entry;
    if (scan_run) begin
      #(SCAN_PERIOD / 4.0);
      sampled_route_out_valid = route_out_valid;
      sampled_route_out_data = route_out_data;
      sampled_route_out_up = route_out_up;
      index = cycle - 1;
      if (started) group_b_edges++;
      if (started) begin
        // the group's scan enable is registered and powers up unknown, so the first group edge may shift
        if (core_rst_n === 1'b0 && core_reset_time + DRIVE < $realtime - SCAN_PERIOD / 4.0 && group_b_edges > 1
            && {sampled_route_out_valid, sampled_route_out_up} !== 2'b00) begin
          fail("route_out_valid or route_out_up high in core reset");
        end
        if (core_rst_n === 1'b1 && core_release_time + DRIVE + SCAN_PERIOD < $realtime - SCAN_PERIOD / 4.0
            && sampled_route_out_up !== 1'b1) begin
          fail("route_out_up low after the core reset");
        end
        if (checking && !core_in_reset && $isunknown({sampled_route_out_valid, sampled_route_out_up})) begin
          fail("route_out control is unknown");
        end

        // routed chunks, in order and on their cycle
        if (sampled_route_out_valid === 1'b1 && !core_in_reset) begin
          if (router_granted <= 0) fail("routed chunk sent without a credit");
          router_granted--;
          if (scan_expects.size() == 0) begin
            fail($sformatf("routed chunk %0h was not expected", chunk_id(sampled_route_out_data[119:0])));
          end else begin
            entry = scan_expects.pop_front();
            if (sampled_route_out_data !== entry.data) begin
              fail($sformatf("chunk %0h left as %h, expected %h", chunk_id(entry.data[119:0]), sampled_route_out_data[127:120],
                             entry.data[127:120]));
            end
            if (entry.timed ? index != entry.due : index < entry.due) begin
              fail($sformatf("chunk %0h taken at edge n left in cycle n + %0d, expected n + %0d", chunk_id(entry.data[119:0]),
                             index - entry.due + SCAN_LATENCY_CYCLES, SCAN_LATENCY_CYCLES));
            end
            chunks_out++;
            last_output_cycle = cycle;
            router_pending++;
          end
        end else if (scan_expects.size() > 0 && scan_expects[0].timed && index > scan_expects[0].due) begin
          entry = scan_expects.pop_front();
          fail($sformatf("chunk %0h did not leave in cycle n + %0d", chunk_id(entry.data[119:0]), SCAN_LATENCY_CYCLES));
        end

        // the router returns a credit for each chunk, and its buffers once it sees route_out_up
        if (sampled_route_out_up !== 1'b1 || core_in_reset) begin
          router_up = 0;
          router_granted = 0;
          router_pending = 0;
        end else if (!router_up) begin
          router_up = 1;
          router_pending = router_buffers;
        end
        if (router_up && router_pending > 0 && !router_hold) begin
          credit_pulse <= #(DRIVE) 1;
          router_pending--;
          router_granted++;
        end else begin
          credit_pulse <= #(DRIVE) 0;
        end
      end
    end
  end

  // axi master

  int axi_reset_age = 0;
  int axi_low_run = 0;
  int axi_high_edges = 0;

  // Edges of a reset, counted as the interface specification counts them: among the edges of the port's clock at
  // which the reset is seen low, then high. A window covers the edges from the first count to the second.
  function automatic bit core_window(int from_low, int to_high);
    if (core_rst_n === 1'b0) return core_low_run >= from_low;
    return core_low_run >= from_low && core_high_edges <= to_high;
  endfunction

  function automatic bit axi_window(int from_low, int to_high);
    if (axi_rst_n === 1'b0) return axi_low_run >= from_low;
    return axi_low_run >= from_low && axi_high_edges <= to_high;
  endfunction

  function automatic bit link_window(int d);
    if (link_rst_n[d] === 1'b0) return link_low_run[d] >= 4;
    return link_low_run[d] >= 4 && link_high_edges[d] <= 3;
  endfunction

  function automatic bit core_link_window(int d);
    if (core_sync_low) return core_link_low[d] >= 4;
    return core_link_low[d] >= 4 && core_link_high[d] <= 3;
  endfunction

  always @(posedge axi_clk) begin
    if (axi_rst_n === 1'b0) axi_reset_age++;
    else axi_reset_age = 0;
    if (started && checking && !axi_in_reset
        && $isunknown({sampled_s_axi_awready, sampled_s_axi_wready, sampled_s_axi_bvalid, sampled_s_axi_arready, sampled_s_axi_rvalid})) begin
      fail("register slave handshake output is unknown");
    end
    if (axi_rst_n === 1'b0) begin
      if (axi_high_edges > 0) axi_low_run = 0;
      axi_high_edges = 0;
      axi_low_run++;
    end else axi_high_edges++;
    if (started && !scan_run) begin
      if (axi_window(3, 2) && {sampled_s_axi_awready, sampled_s_axi_wready, sampled_s_axi_arready} !== 3'b0) begin
        fail("register slave ready at an axi edge of its reset");
      end
      if (axi_window(4, 3) && {sampled_s_axi_bvalid, sampled_s_axi_rvalid} !== 2'b0) begin
        fail("register slave response at an axi edge of its reset");
      end
    end else if (started && axi_reset_age > 3 && {sampled_s_axi_awready, sampled_s_axi_wready, sampled_s_axi_bvalid,
                                                   sampled_s_axi_arready, sampled_s_axi_rvalid} !== 5'b0) begin
      fail("register slave active in its reset");
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, output bit [1:0] resp,
                           input int address_delay = 0, input int data_delay = 0, input int response_delay = 0);
    int waited;
    @(posedge axi_clk);
    write_lb = cycle;
    write_taken = 0;
    fork
      begin
        repeat (address_delay) @(posedge axi_clk);
        s_axi_awaddr <= #(DRIVE) address;
        s_axi_awvalid <= #(DRIVE) 1;
        do @(posedge axi_clk); while (sampled_s_axi_awready !== 1'b1 && !axi_in_reset);
        s_axi_awvalid <= #(DRIVE) 0;
        if (cycle > write_taken) write_taken = cycle;
      end
      begin
        repeat (data_delay) @(posedge axi_clk);
        s_axi_wdata <= #(DRIVE) data;
        s_axi_wstrb <= #(DRIVE) strobe;
        s_axi_wvalid <= #(DRIVE) 1;
        do @(posedge axi_clk); while (sampled_s_axi_wready !== 1'b1 && !axi_in_reset);
        s_axi_wvalid <= #(DRIVE) 0;
        if (cycle > write_taken) write_taken = cycle;
      end
    join
    repeat (response_delay) @(posedge axi_clk);
    s_axi_bready <= #(DRIVE) 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (sampled_s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT_CYCLES && !axi_in_reset);
    if (waited >= AXI_TIMEOUT_CYCLES) fail($sformatf("no write response for %03h", address));
    resp = sampled_s_axi_bresp;
    s_axi_bready <= #(DRIVE) 0;
    write_ub = cycle;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] resp,
                          input int response_delay = 0);
    int waited;
    @(posedge axi_clk);
    read_lb = cycle;
    s_axi_araddr <= #(DRIVE) address;
    s_axi_arvalid <= #(DRIVE) 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (sampled_s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT_CYCLES && !axi_in_reset);
    s_axi_arvalid <= #(DRIVE) 0;
    repeat (response_delay) @(posedge axi_clk);
    s_axi_rready <= #(DRIVE) 1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (sampled_s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT_CYCLES && !axi_in_reset);
    if (waited >= AXI_TIMEOUT_CYCLES) fail($sformatf("no read response for %03h", address));
    data = sampled_s_axi_rdata;
    resp = sampled_s_axi_rresp;
    s_axi_rready <= #(DRIVE) 0;
    read_ub = cycle;
    if (resp == RESP_SLVERR && data != 0) fail($sformatf("read of %03h with SLVERR returned %08h", address, data));
  endtask

  // register access with the model's expectation

  function automatic void note_config(config_t previous, config_t after, longint lb, longint ub);
    config_t middle;
    bit applied;
    applied = applies(previous, after);
    if (previous == after) return;
    if (applied && previous.filter_enable != after.filter_enable) begin
      middle = previous;
      middle.filter_enable = after.filter_enable;
      configs.change(middle, lb, ub + 2);
    end
    configs.change(after, lb, ub + (applied ? DRAIN_CYCLES : 2));
    if (applied) begin
      for (int d = 0; d < 4; d++) trackers[d].invalidate(lb, ub + DRAIN_CYCLES, 1);
    end
  endfunction

  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf, int address_delay = 0,
                                int data_delay = 0);
    config_t previous;
    bit [1:0] expected;
    bit [1:0] resp;
    previous = registers.configuration();
    expected = registers.write(address, data, strobe);
    axi_write(address, data, strobe, resp, address_delay, data_delay, random.range(0, 2));
    if (resp !== expected) fail($sformatf("write of %08h to %03h answered %0d, expected %0d", data, address, resp, expected));
    note_config(previous, registers.configuration(), write_taken - 1, write_ub);
    if ({address[11:2], 2'b00} == ADDR_ERROR) begin
      for (int b = 0; b < 5; b++) begin
        if (strobe[0] && data[b]) begin
          error_clear_lb[b] = write_taken - 1;
          error_clear_ub[b] = write_ub;
        end
      end
    end
    if ({address[11:2], 2'b00} == ADDR_COUNTER_CLEAR && strobe[0] && data[0]) counter_clear(write_taken - 1, write_ub + 2);
  endtask

  function automatic void counter_clear(longint lb, longint ub);
    increment_t kept[$];
    counter_clear_lb = lb;
    counter_clear_ub = ub;
    foreach (increments[i]) begin
      if (increments[i].at >= lb) kept.push_back(increments[i]);
    end
    increments = kept;
  endfunction

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit [1:0] resp;
    bit [1:0] expected;
    axi_read(address, data, resp, random.range(0, 2));
    expected = register_model::mapped(address) ? RESP_OKAY : RESP_SLVERR;
    if (resp !== expected) fail($sformatf("read of %03h answered %0d, expected %0d", address, resp, expected));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected);
    bit [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
  endtask

  function automatic void check_status(bit [31:0] value, longint lb, longint ub);
    bit can_be_valid;
    bit can_be_invalid;
    if (value[31:10] != 0) fail($sformatf("STATUS unused bits set: %08h", value));
    if (value[9] != registers.checker_written) begin
      if (status_written_wrong++ == 0) begin
        fail($sformatf("STATUS checker_written reads %0d, expected %0d", value[9], registers.checker_written));
      end else begin
        failures++;
      end
    end
    for (int d = 0; d < 4; d++) begin
      trackers[d].valid_values(lb - 4, ub + 2, can_be_valid, can_be_invalid);
      if (value[d] && !can_be_valid) fail($sformatf("STATUS shows store valid for die %0d too early", d));
      if (!value[d] && !can_be_invalid) fail($sformatf("STATUS shows store invalid for die %0d", d));
      if (value[4 + d] && !trackers[d].sweep_possible(lb - 4, ub + 2)) fail($sformatf("STATUS shows a sweep on die %0d", d));
      if (!value[4 + d] && trackers[d].sweep_certain(lb - 4, ub + 2)) fail($sformatf("STATUS misses the sweep on die %0d", d));
      if (!value[4 + d]) trackers[d].sweeps_done(lb, ub + 2);
    end
    if (value[8] && configs.steady(lb - 2 * DRAIN_CYCLES, ub + 2)) fail("STATUS shows apply pending without a change");
  endfunction

  task automatic read_status(output bit [31:0] value);
    read_register(ADDR_STATUS, value);
    check_status(value, read_lb, read_ub);
  endtask

  function automatic bit error_expected(int bit_index, longint event_lb, longint event_ub, longint read_lb_cycle,
                                        output bit known);
    known = 1;
    if (event_lb == NEVER || event_ub < error_clear_lb[bit_index]) return 0;
    if (event_lb > error_clear_ub[bit_index] && event_ub < read_lb_cycle) return 1;
    known = 0;
    return 0;
  endfunction

  task automatic check_error_register();
    bit [31:0] value;
    bit known;
    bit expected;
    read_register(ADDR_ERROR, value);
    if (value[31:5] != 0) fail($sformatf("ERROR unused bits set: %08h", value));
    for (int b = 0; b < 5; b++) begin
      if (b < 4) expected = error_expected(b, trackers[b].error_lb, trackers[b].error_ub, read_lb, known);
      else expected = error_expected(4, credit_error_lb, credit_error_ub, read_lb, known);
      if (known && value[b] != expected) fail($sformatf("ERROR bit %0d reads %0d, expected %0d", b, value[b], expected));
    end
  endtask

  task automatic check_counters();
    bit [31:0] value;
    longint low;
    longint high;
    for (int d = 0; d < 4; d++) begin
      for (int kind = 0; kind < 2; kind++) begin
        low = 0;
        high = 0;
        foreach (increments[i]) begin
          if (!(kind == 0 ? increments[i].kept[d] : increments[i].removed[d])) continue;
          if (increments[i].at > counter_clear_ub) low++;
          if (increments[i].at >= counter_clear_lb) high++;
        end
        read_register(ADDR_COUNTERS + 12'(8 * d + 4 * kind), value);
        if (value < low || value > high) begin
          fail($sformatf("%s_%0d reads %0d, expected %0d to %0d", kind == 0 ? "KEPT" : "DROPPED", d, value, low, high));
        end
      end
    end
  endtask

  // configuration and links

  task automatic pause_links();
    for (int d = 0; d < 4; d++) link_traffic[d] = 0;
    for (int i = 0; i < 2000; i++) begin
      if (link_queue[0].size() + link_queue[1].size() + link_queue[2].size() + link_queue[3].size() == 0) break;
      wait_cycles(1);
    end
    wait_cycles(LINK_APPLY_CYCLES + 30);
  endtask

  task automatic wait_applied();
    bit [31:0] status;
    for (int i = 0; i < 100; i++) begin
      read_status(status);
      if (!status[8]) break;
    end
    if (status[8]) fail("apply_pending never cleared");
    wait_cycles(DRAIN_CYCLES);
  endtask

  // A new clear number marks a new frame. Chunks made from then on carry it, and so does every die's next clear.
  // Without one, the clears repeat the last number and start a new epoch within the frame.
  task automatic send_clears(bit [3:0] dies = 4'hf, bit new_number = 1);
    if (new_number) issued_clear_number++;
    for (int d = 0; d < 4; d++) begin
      sources[d].clear_number = issued_clear_number;
      if (dies[d]) link_queue[d].push_back(sources[d].clear());
    end
  endtask

  task automatic set_config(config_t next, bit clear_after = 1);
    config_t current;
    bit changes_ownership;
    bit traffic [4];
    current = registers.configuration();
    changes_ownership = applies(current, next);
    for (int d = 0; d < 4; d++) traffic[d] = link_traffic[d];
    if (changes_ownership) pause_links();
    if (next.block_shift != current.block_shift || next.die_map != current.die_map
        || next.checker_written != current.checker_written) begin
      write_register(ADDR_CHECKER, {16'b0, next.die_map, 6'b0, next.block_shift});
    end
    if (next.filter_enable != current.filter_enable || next.reverse_z != current.reverse_z) begin
      write_register(ADDR_CTRL, {30'b0, next.reverse_z, next.filter_enable});
    end
    if (changes_ownership) begin
      wait_applied();
      for (int d = 0; d < 4; d++) sources[d].set_config(next);
    end
    if (clear_after) send_clears();
    for (int d = 0; d < 4; d++) link_traffic[d] = traffic[d];
  endtask

  task automatic wait_store_valid(bit [3:0] dies = 4'hf, int limit = 60);
    bit [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if ((status[3:0] & dies) == dies) return;
      wait_cycles(8);
    end
    fail($sformatf("store valid never set, STATUS %08h", status));
  endtask

  function automatic config_t random_config(bit filter_enable, bit reverse_z);
    config_t cfg;
    int order[4];
    int swap;
    int other;
    order = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      other = random.range(0, i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    cfg.checker_written = 1;
    cfg.filter_enable = filter_enable;
    cfg.reverse_z = reverse_z;
    cfg.block_shift = 2'(random.range(0, 3));
    cfg.die_map = {2'(order[3]), 2'(order[2]), 2'(order[1]), 2'(order[0])};
    return cfg;
  endfunction

  // resets

  task automatic assert_core_reset(int cycles);
    longint lb;
    @(posedge core_clk);
    core_rst_n <= #(DRIVE) 0;
    lb = cycle;
    core_in_reset = 1;
    core_reset_start = lb;
    core_reset_time = $realtime;
    for (int i = 0; i < expects.size(); i++) expects[i].lost_ok = 1;
    for (int d = 0; d < 4; d++) trackers[d].reset_begin(lb);
    wait_cycles(cycles);
    core_rst_n <= #(DRIVE) 1;
    core_release_time = $realtime;
    for (int d = 0; d < 4; d++) trackers[d].reset_end(cycle + RESET_EFFECT_CYCLES, 1);
    counter_clear(lb, cycle + RESET_EFFECT_CYCLES);
    wait_cycles(RESET_EFFECT_CYCLES);
    core_in_reset = 0;
  endtask

  always @(posedge core_clk) begin
    if (started) begin
      // flights judged after the reset belong to the lost set as well
      if (core_in_reset) foreach (expects[i]) expects[i].lost_ok = 1;
    end
  end

  // registers return to their defaults, and the core applies them after a drain
  task automatic assert_axi_reset(int cycles);
    config_t previous;
    longint lb;
    @(posedge axi_clk);
    axi_rst_n <= #(DRIVE) 0;
    axi_in_reset = 1;
    lb = cycle;
    s_axi_awvalid <= #(DRIVE) 0;
    s_axi_wvalid <= #(DRIVE) 0;
    s_axi_arvalid <= #(DRIVE) 0;
    s_axi_bready <= #(DRIVE) 0;
    s_axi_rready <= #(DRIVE) 0;
    previous = registers.configuration();
    registers.reset();
    note_config(previous, registers.configuration(), lb, lb + 2 * RESET_EFFECT_CYCLES);
    for (int b = 0; b < 5; b++) begin
      error_clear_lb[b] = lb;
      error_clear_ub[b] = lb + 2 * RESET_EFFECT_CYCLES;
    end
    repeat (cycles) @(posedge axi_clk);
    axi_rst_n <= #(DRIVE) 1;
    repeat (2) @(posedge axi_clk);
    axi_in_reset = 0;
  endtask

  // the first axi edge at which a register reset that has begun is seen released
  task automatic wait_axi_reset_end();
    @(posedge axi_clk);
    while (axi_rst_n !== 1'b0) @(posedge axi_clk);
    while (axi_rst_n !== 1'b1) @(posedge axi_clk);
  endtask

  // a read offered from the first cycle after the register reset ends
  task automatic axi_reset_then_read(int cycles, bit [11:0] address, output bit [31:0] data);
    bit [1:0] resp;
    int waited;
    fork
      assert_axi_reset(cycles);
      begin
        wait_axi_reset_end();
        s_axi_araddr <= #(DRIVE) address;
        s_axi_arvalid <= #(DRIVE) 1;
      end
    join
    waited = 0;
    while (sampled_s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT_CYCLES) begin
      @(posedge axi_clk);
      waited++;
    end
    if (waited == 0) @(posedge axi_clk);
    s_axi_arvalid <= #(DRIVE) 0;
    s_axi_rready <= #(DRIVE) 1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (sampled_s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT_CYCLES);
    if (waited >= AXI_TIMEOUT_CYCLES) fail("no read response after the register reset");
    data = sampled_s_axi_rdata;
    resp = sampled_s_axi_rresp;
    if (resp != RESP_OKAY) fail("read after the register reset answered SLVERR");
    s_axi_rready <= #(DRIVE) 0;
  endtask

  task automatic assert_link_reset(int d, int cycles);
    @(posedge link_clk[d]);
    link_rst_n[d] <= #(DRIVE) 0;
    trackers[d].reset_begin(cycle);
    repeat (cycles) @(posedge link_clk[d]);
    link_rst_n[d] <= #(DRIVE) 1;
    trackers[d].reset_end(cycle + RESET_EFFECT_CYCLES, 0);
    sources[d].forget();
  endtask

  // every clock runs while all resets are held
  task automatic power_up();
    core_rst_n <= #(DRIVE) 0;
    axi_rst_n <= #(DRIVE) 0;
    for (int d = 0; d < 4; d++) link_rst_n[d] <= #(DRIVE) 0;
    core_in_reset = 1;
    axi_in_reset = 1;
    core_reset_start = 0;
    @(posedge core_clk);
    core_reset_time = $realtime;
    wait_cycles(2 * LINK_RESET_CYCLES - 1);
    @(posedge core_clk);
    core_rst_n <= #(DRIVE) 1;
    core_release_time = $realtime;
    axi_rst_n <= #(DRIVE) 1;
    for (int d = 0; d < 4; d++) link_rst_n[d] <= #(DRIVE) 1;
    for (int d = 0; d < 4; d++) trackers[d].reset_end(cycle + RESET_EFFECT_CYCLES, 1);
    counter_clear(0, cycle + RESET_EFFECT_CYCLES);
    wait_cycles(RESET_EFFECT_CYCLES);
    core_in_reset = 0;
    axi_in_reset = 0;
    design_reset_done = 1;
    wait_up();
    checking = 1;
  endtask

  task automatic wait_up();
    for (int i = 0; i < 64; i++) begin
      if (sampled_route_out_up === 1'b1) return;
      wait_cycles(1);
    end
    fail("sampled_route_out_up never rose");
  endtask

  // end of a run

  task automatic drain(int limit = 4000);
    expect_t e;
    chunk_stream = 0;
    router_hold = 0;
    for (int i = 0; i < limit; i++) begin
      if (chunk_queue.size() == 0 && flights.size() == 0 && !chunk_in_valid) break;
      wait_cycles(1);
    end
    for (int i = 0; i < limit; i++) begin
      if (expects.size() == 0) break;
      if (cycle - last_output_cycle > 150 && router_occupied == 0 && router_pending == 0) break;
      wait_cycles(1);
    end
    wait_cycles(40);
    while (expects.size() > 0) begin
      e = expects.pop_front();
      if (e.lost_ok) continue;
      if (!droppable(e)) fail($sformatf("chunk %0h never left", chunk_id(e.chunk)));
      else resolve_dropped(e);
    end
  endtask

  task automatic finish_run(bit check_errors = 1);
    drain();
    check_counters();
    if (check_errors) check_error_register();
    $display("chunks in %0d out %0d dropped %0d, verdicts %0d exact %0d, removals %0d, link messages %0d %0d %0d %0d",
             chunks_accepted, chunks_out, chunks_dropped, verdicts, verdicts_exact, verdicts_removed,
             trackers[0].accepted, trackers[1].accepted, trackers[2].accepted, trackers[3].accepted);
    print_verdict();
  endtask

  // tests

  task automatic settle_links(int extra = 20);
    for (int i = 0; i < 4000; i++) begin
      if (link_queue[0].size() + link_queue[1].size() + link_queue[2].size() + link_queue[3].size() == 0
          && !link_valid[0] && !link_valid[1] && !link_valid[2] && !link_valid[3]) break;
      wait_cycles(1);
    end
    wait_cycles(LINK_APPLY_CYCLES + extra);
  endtask

  function automatic int rate_percent(longint part, longint whole);
    if (whole == 0) return 0;
    return int'((200 * part + whole) / (2 * whole));
  endfunction

  // a chunk at the near plane is never hidden
  function automatic bit [119:0] near_chunk();
    bit [119:0] chunk;
    chunk = shaped_chunk(0);
    chunk[60:46] = configs.current().reverse_z ? DEPTH_FAR_FORWARD : DEPTH_FAR_REVERSE;
    return chunk;
  endfunction

  task automatic test_workload();
    config_t cfg;
    longint window_start;
    longint accepted_start;
    int lowest;
    int rate;
    watchdog_ns = 40000.0;
    cfg = random_config(1, seed % 2 == 0);
    set_config(cfg);
    wait_store_valid();
    for (int d = 0; d < 4; d++) link_traffic[d] = 1;
    wait_cycles(1200);

    note("latency with the queue empty and credits held");
    latency_probe = 1;
    for (int i = 0; i < 12; i++) begin
      chunk_queue.push_back(near_chunk());
      wait_cycles(16);
    end
    latency_probe = 0;
    if (latency_samples < 12) fail($sformatf("only %0d latency samples", latency_samples));
    if (latency_min != LATENCY_CYCLES || latency_max != LATENCY_CYCLES) begin
      fail($sformatf("latency %0d to %0d cycles with the queue empty", latency_min, latency_max));
    end

    note("one chunk per core cycle and one message per link cycle, with clears in the window");
    chunk_stream = 1;
    chunk_valid_percent = 100;
    wait_cycles(50);
    link_measure = 1;
    window_start = cycle;
    accepted_start = chunks_accepted;
    for (int step = 0; step < 16; step++) begin
      wait_cycles(400);
      link_queue[step % 4].push_back(sources[step % 4].clear());
    end
    wait_cycles(400);
    link_measure = 0;
    rate = rate_percent(chunks_accepted - accepted_start, cycle - window_start);
    lowest = 100;
    for (int d = 0; d < 4; d++) begin
      if (rate_percent(link_offered[d] - link_stalls[d], link_offered[d]) < lowest) begin
        lowest = rate_percent(link_offered[d] - link_stalls[d], link_offered[d]);
      end
    end
    $display("FIGURE chunk_rate_pct %0d", rate);
    $display("FIGURE update_rate_pct %0d", lowest);
    $display("FIGURE latency_cycles %0d", latency_max);
    for (int d = 0; d < 4; d++) link_traffic[d] = 0;
    finish_run();
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] previous;
    bit [1:0] resp;
    bit [1:0] read_resp;
    bit [11:0] unmapped [8];
    bit [11:0] read_only [9];
    config_t cfg;
    watchdog_ns = 40000.0;

    note("reset values");
    expect_register(ADDR_CTRL, 0);
    expect_register(ADDR_CHECKER, 32'h0000_e400);
    read_status(value);
    if (value != 0) fail($sformatf("STATUS after reset is %08h", value));
    expect_register(ADDR_ERROR, 0);
    expect_register(ADDR_COUNTER_CLEAR, 0);
    for (int i = 0; i < 8; i++) expect_register(ADDR_COUNTERS + 12'(4 * i), 0);

    note("checker_written, set only by a CHECKER write taken with byte 0 or 1 strobed");
    write_register(ADDR_CHECKER, 32'h00ff_e400, 4'b1100);
    write_register(ADDR_CHECKER, 32'h0000_e400, 4'b0000);
    write_register(ADDR_CHECKER, 32'h0000_5500, 4'b0010);
    read_status(value);
    write_register(ADDR_CHECKER, 32'h0000_e400, 4'b0010);
    wait_applied();

    note("unmapped addresses and read-only registers");
    unmapped = '{12'h014, 12'h018, 12'h01c, 12'h040, 12'h044, 12'h100, 12'h7fc, 12'hffc};
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hffff_ffff);
      read_register(unmapped[i], value);
    end
    read_only = '{ADDR_STATUS, 12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h034, 12'h038, 12'h03c};
    foreach (read_only[i]) begin
      write_register(read_only[i], 32'hffff_ffff);
      if (read_only[i] == ADDR_STATUS) read_status(value);
      else expect_register(read_only[i], 0);
    end

    note("read-write registers with strobes");
    write_register(ADDR_CTRL, 32'hffff_fffd);
    expect_register(ADDR_CTRL, 1);
    write_register(ADDR_CTRL, 32'h0000_0003, 4'b1110);
    expect_register(ADDR_CTRL, 1);
    write_register(ADDR_CTRL, 32'h0000_0002, 4'b0001, 1, 0);
    expect_register(ADDR_CTRL, 2);
    write_register(ADDR_CTRL, 32'h0000_0000, 4'b0000, 0, 2);
    expect_register(ADDR_CTRL, 2);
    write_register(ADDR_CTRL, 0);
    expect_register(ADDR_CTRL, 0);
    for (int i = 0; i < 4; i++) begin
      cfg = random_config(0, 0);
      write_register(ADDR_CHECKER, {16'hffff, cfg.die_map, 6'h3f, cfg.block_shift}, 4'hf, i % 2, 1 - i % 2);
      expect_register(ADDR_CHECKER, {16'b0, cfg.die_map, 6'b0, cfg.block_shift});
    end
    previous = registers.read_static(ADDR_CHECKER);
    write_register(ADDR_CHECKER, 32'h0000_0002);
    write_register(ADDR_CHECKER, 32'h0000_5501, 4'b0010);
    write_register(ADDR_CHECKER, 32'h0000_e703, 4'b0011);
    expect_register(ADDR_CHECKER, previous);
    write_register(ADDR_CHECKER, 32'h0000_0003, 4'b0001);
    write_register(ADDR_CHECKER + 12'h1, 32'h0000_4e00, 4'b0010);
    expect_register(ADDR_CHECKER, registers.read_static(ADDR_CHECKER));
    expect_register(ADDR_CHECKER + 12'h3, 32'h0);
    write_register(ADDR_CHECKER, 32'h0000_e400);
    wait_applied();

    note("a read and a write of one register in one cycle");
    for (int i = 0; i < 4; i++) begin
      previous = registers.read_static(ADDR_CTRL);
      void'(registers.write(ADDR_CTRL, 32'(i % 2), 4'hf));
      fork
        axi_write(ADDR_CTRL, 32'(i % 2), 4'hf, resp);
        axi_read(ADDR_CTRL, value, read_resp);
      join
      if (resp != RESP_OKAY || read_resp != RESP_OKAY) fail("colliding register accesses answered SLVERR");
      if (value != previous) fail($sformatf("read in the cycle of a write returned %08h, expected %08h", value, previous));
      configs.change(registers.configuration(), write_lb, write_ub + 2);
      expect_register(ADDR_CTRL, registers.read_static(ADDR_CTRL));
    end
    write_register(ADDR_CTRL, 0);

    note("sticky error bits from real events, cleared by writing ones");
    cfg = random_config(1, 0);
    set_config(cfg);
    for (int d = 0; d < 4; d++) begin
      sources[d].unowned_percent = 100;
      link_queue[d].push_back(sources[d].next_message());
      sources[d].unowned_percent = 0;
    end
    router_buffers = 400;
    router_extra = 260;
    settle_links();
    wait_cycles(300);
    check_error_register();
    expect_register(ADDR_ERROR, 32'h1f);
    write_register(ADDR_ERROR, 32'h0000_0001);
    expect_register(ADDR_ERROR, 32'h1e);
    write_register(ADDR_ERROR, 32'hffff_ffff, 4'b1110);
    expect_register(ADDR_ERROR, 32'h1e);
    write_register(ADDR_ERROR, 32'h0000_0010);
    expect_register(ADDR_ERROR, 32'h0e);
    write_register(ADDR_ERROR, 32'hffff_ffff);
    check_error_register();
    expect_register(ADDR_ERROR, 0);

    note("counter clears while chunks count");
    wait_store_valid();
    router_buffers = 64;
    for (int d = 0; d < 4; d++) link_traffic[d] = 1;
    chunk_stream = 1;
    wait_cycles(200);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(random.range(20, 90));
      write_register(ADDR_COUNTER_CLEAR, 32'h1);
    end
    write_register(ADDR_COUNTER_CLEAR, 32'h0);
    write_register(ADDR_COUNTER_CLEAR, 32'h1, 4'b1110);
    expect_register(ADDR_COUNTER_CLEAR, 0);
    wait_cycles(150);
    for (int d = 0; d < 4; d++) link_traffic[d] = 0;
    drain();
    check_counters();
    write_register(ADDR_COUNTER_CLEAR, 32'h1);
    check_counters();
    finish_run();
  endtask

  // updates for every tile of whole rows of regions
  task automatic fill_rows(int first_row, int last_row, bit regions);
    config_t cfg;
    int die;
    cfg = configs.current();
    for (int ry = first_row; ry <= last_row; ry++) begin
      for (int rx = 0; rx < 32; rx++) begin
        die = owner(cfg, rx, ry);
        if (regions) link_queue[die].push_back(sources[die].region_update(rx, ry));
        for (int t = 0; t < 16; t++) begin
          link_queue[die].push_back(sources[die].tile_update(4 * rx + t % 4, 4 * ry + t / 4));
        end
      end
    end
  endtask

  function automatic bit [119:0] chunk_at(int x_min, int x_max, int y_min, int y_max, int z);
    if (z < 0) z = 0;
    if (z > 32767) z = 32767;
    return with_tag(make_chunk(12'(x_min), 12'(x_max), 11'(y_min), 11'(y_max), 15'(z), 8'b0, 51'b0));
  endfunction

  // farthest bound of one die over a footprint, in tiles or in regions
  function automatic int farthest(int die, int x_min, int x_max, int y_min, int y_max, bit region);
    config_t cfg;
    int shift;
    int result;
    int bound;
    cfg = configs.current();
    shift = region ? 7 : 5;
    result = cfg.reverse_z ? 32767 : 0;
    for (int y = y_min >> shift; y <= y_max >> shift; y++) begin
      for (int x = x_min >> shift; x <= x_max >> shift; x++) begin
        if (owner(cfg, region ? x : x >> 2, region ? y : y >> 2) != die) continue;
        if (region) bound = cfg.reverse_z ? sources[die].region_zmin[x][y] : sources[die].region_zmax[x][y];
        else bound = cfg.reverse_z ? sources[die].tile_zmin[x][y] : sources[die].tile_zmax[x][y];
        if (cfg.reverse_z ? bound < result : bound > result) result = bound;
      end
    end
    return result;
  endfunction

  // depths around the bounds of the die that owns the first tile
  task automatic queue_depths(int x_min, int x_max, int y_min, int y_max, bit region);
    config_t cfg;
    int die;
    int truth;
    int entry;
    cfg = configs.current();
    die = owner(cfg, x_min >> 7, y_min >> 7);
    if (region) begin
      truth = farthest(die, x_min, x_max, y_min, y_max, 1);
      entry = truth >> 3;
      chunk_queue.push_back(chunk_at(x_min, x_max, y_min, y_max, 8 * entry));
      chunk_queue.push_back(chunk_at(x_min, x_max, y_min, y_max, 8 * entry + 7));
      chunk_queue.push_back(chunk_at(x_min, x_max, y_min, y_max, cfg.reverse_z ? 8 * entry - 1 : 8 * entry + 8));
    end else begin
      truth = cfg.reverse_z ? sources[die].tile_zmin[x_min >> 5][y_min >> 5] : sources[die].tile_zmax[x_min >> 5][y_min >> 5];
      chunk_queue.push_back(chunk_at(x_min, x_max, y_min, y_max, cfg.reverse_z ? truth - 1 : truth + 1));
      truth = farthest(die, x_min, x_max, y_min, y_max, 0);
      chunk_queue.push_back(chunk_at(x_min, x_max, y_min, y_max, truth));
      chunk_queue.push_back(chunk_at(x_min, x_max, y_min, y_max, cfg.reverse_z ? truth - 1 : truth + 1));
    end
    chunk_queue.push_back(chunk_at(x_min, x_max, y_min, y_max, cfg.reverse_z ? 0 : 32767));
    chunk_queue.push_back(chunk_at(x_min, x_max, y_min, y_max, random.range(0, 32767)));
  endtask

  // tile, region and corner windows and two-region tests from one region
  task automatic die_cases(int rx, int ry);
    int tx;
    int ty;
    tx = 4 * rx + random.range(0, 3);
    ty = 4 * ry + random.range(0, 3);
    queue_depths(32 * tx + random.range(0, 15), 32 * tx + random.range(16, 31), 32 * ty + random.range(0, 15),
                 32 * ty + random.range(16, 31), 0);
    queue_depths(128 * rx, 128 * rx + 127, 128 * ry + random.range(0, 31), 128 * ry + 127, 0);
    if (rx < 31 && ry < 15) queue_depths(128 * rx + 64, 128 * rx + 191, 128 * ry + 64, 128 * ry + 191, 0);
    if (rx < 31) queue_depths(128 * rx + random.range(0, 60), 128 * rx + 128 + random.range(0, 127), 128 * ry,
                              128 * ry + random.range(0, 127), 1);
    if (ry < 15) queue_depths(128 * rx, 128 * rx + random.range(0, 127), 128 * ry + random.range(0, 60),
                              128 * ry + 128 + random.range(0, 127), 1);
  endtask

  // every tile and the entry of one region
  task automatic fill_region(int die, int rx, int ry);
    link_queue[die].push_back(sources[die].region_update(rx, ry));
    for (int t = 0; t < 16; t++) link_queue[die].push_back(sources[die].tile_update(4 * rx + t % 4, 4 * ry + t / 4));
  endtask

  task automatic wait_chunks();
    for (int i = 0; i < 20000; i++) begin
      if (chunk_queue.size() == 0 && !chunk_in_valid && flights.size() == 0) break;
      wait_cycles(1);
    end
  endtask

  // Hidden windows are read while the link writes, in the same eight macros, the word one slot bit away. A
  // collision flagged on a different word would read as far and keep the die.
  task automatic neighbour_writes();
    config_t cfg;
    int target [4];
    int other [4];
    int x_min;
    int y_min;
    cfg = configs.current();
    for (int b = 0; b < 7; b++) begin
      for (int d = 0; d < 4; d++) begin
        target[d] = random.range(0, 127);
        for (int i = 0; i < 128; i++) begin
          if (slot(cfg, sources[d].owned_x[i], sources[d].owned_y[i])
              == (slot(cfg, sources[d].owned_x[target[d]], sources[d].owned_y[target[d]]) ^ 7'(1 << b))) other[d] = i;
        end
        fill_region(d, sources[d].owned_x[target[d]], sources[d].owned_y[target[d]]);
      end
      settle_links();
      for (int d = 0; d < 4; d++) begin
        for (int round = 0; round < 3; round++) begin
          for (int t = 0; t < 16; t++) begin
            link_queue[d].push_back(sources[d].tile_update(4 * sources[d].owned_x[other[d]] + t % 4,
                                                           4 * sources[d].owned_y[other[d]] + t / 4));
          end
        end
      end
      for (int i = 0; i < 16; i++) begin
        for (int d = 0; d < 4; d++) begin
          x_min = 128 * sources[d].owned_x[target[d]];
          y_min = 128 * sources[d].owned_y[target[d]];
          chunk_queue.push_back(chunk_at(x_min, x_min + 127, y_min, y_min + 127,
                                         farthest(d, x_min, x_min + 127, y_min, y_min + 127, 0) + (cfg.reverse_z ? -1 : 1)));
        end
      end
      wait_chunks();
      settle_links();
    end
  endtask

  // a tile update sent straight to the link, kept in the die's own depth buffer as well
  task automatic send_tile(int die, int tile_x, int tile_y, bit near);
    bit [14:0] zmin;
    bit [14:0] zmax;
    zmin = configs.current().reverse_z ? (near ? 15'd31000 : 15'd32767) : 15'd0;
    zmax = configs.current().reverse_z ? 15'd32767 : (near ? 15'd1000 : 15'd32767);
    sources[die].tile_zmin[tile_x][tile_y] = zmin;
    sources[die].tile_zmax[tile_x][tile_y] = zmax;
    link_queue[die].push_back(tile_message(tile_x, tile_y, zmin, zmax));
  endtask

  // Windows whose origin column lies in region column rx - 1 at phase q, so that the macros of tile columns below q
  // read the word of region rx. Region rx is near throughout, and so are the tiles of region rx - 1 inside the
  // window; its columns left of the window stay far, and a macro that read the wrong region would see them.
  task automatic window_phase_cases();
    config_t cfg;
    bit used [32][16];
    int index;
    int rx;
    int ry;
    int near_z;
    cfg = configs.current();
    near_z = cfg.reverse_z ? 30000 : 2000;
    for (int x = 0; x < 32; x++) for (int y = 0; y < 16; y++) used[x][y] = 0;
    for (int d = 0; d < 4; d++) begin
      for (int q = 1; q < 4; q++) begin
        do begin
          index = random.range(0, 127);
          rx = sources[d].owned_x[index];
          ry = sources[d].owned_y[index];
        end while (rx == 0 || used[rx][ry] || used[rx - 1][ry]);
        used[rx][ry] = 1;
        used[rx - 1][ry] = 1;
        for (int t = 0; t < 16; t++) send_tile(d, 4 * rx + t % 4, 4 * ry + t / 4, 1);
        if (owner(cfg, rx - 1, ry) == d) begin
          for (int t = 0; t < 16; t++) send_tile(d, 4 * (rx - 1) + t % 4, 4 * ry + t / 4, t % 4 >= q);
        end
        settle_links();
        for (int row = 0; row < 4; row += 2) begin
          chunk_queue.push_back(chunk_at(32 * (4 * (rx - 1) + q), 32 * (4 * (rx - 1) + q + 3) + 31,
                                         32 * (4 * ry + row), 32 * (4 * ry + row + 1) + 31, near_z));
        end
        chunk_queue.push_back(chunk_at(32 * (4 * (rx - 1) + q), 32 * (4 * (rx - 1) + q + 3) + 31,
                                       32 * (4 * ry + 1), 32 * (4 * ry + 3) + 31, near_z));
      end
    end
    wait_chunks();
  endtask

  task automatic test_footprints();
    config_t cfg;
    longint judged;
    longint exact;
    int widths [8];
    int heights [8];
    int rx;
    int ry;
    int index;
    watchdog_ns = 60000.0;
    widths = '{1, 2, 1, 3, 1, 4, 2, 3};
    heights = '{2, 1, 3, 1, 4, 1, 2, 2};
    for (int pass = 0; pass < 2; pass++) begin
      cfg = random_config(1, pass);
      cfg.block_shift = pass == 0 ? 2'd0 : 2'd2;
      set_config(cfg);
      wait_store_valid();
      fill_rows(0, 1, 1);
      fill_rows(7, 8, 1);
      fill_rows(14, 15, 1);
      settle_links();
      judged = verdicts;
      exact = verdicts_exact;

      // windows on region corners and screen edges
      for (int i = 0; i < 12; i++) begin
        rx = random.range(1, 31);
        queue_depths(128 * rx - 64 + random.range(0, 31), 128 * rx + 32, 128 * 8 - 40, 128 * 8 + 20, 0);
        queue_depths(128 * rx - 96, 128 * rx + 31, 128 * 8 - 33, 128 * 8 + 31, 0);
        queue_depths(128 * rx - 32, 128 * rx, 128 * 7 + 32 * random.range(0, 3), 128 * 7 + 127, 0);
      end
      queue_depths(4095 - 127, 4095, 2047 - 127, 2047, 0);
      queue_depths(4095 - 40, 4095, 0, 60, 0);
      queue_depths(0, 127, 2047 - 70, 2047, 0);
      queue_depths(0, 0, 0, 0, 0);
      queue_depths(4095, 4095, 2047, 2047, 0);
      queue_depths(100, 200, 33, 160, 0);
      queue_depths(100, 200, 32, 160, 0);

      // every region shape, fitting and not
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 3; i++) begin
          rx = random.range(0, 32 - widths[s]);
          ry = (i == 0) ? 0 : (i == 1) ? 7 : 16 - heights[s];
          queue_depths(128 * rx + random.range(0, 40), 128 * (rx + widths[s] - 1) + random.range(90, 127),
                       128 * ry + random.range(0, 40), 128 * (ry + heights[s] - 1) + random.range(90, 127), 1);
        end
      end
      queue_depths(128 * 3, 128 * 7 + 5, 128 * 7, 128 * 7 + 5, 1);
      queue_depths(128 * 3, 128 * 3 + 5, 0, 128 * 4 + 5, 1);

      // hidden and visible on every die, from its own filled regions
      for (int d = 0; d < 4; d++) begin
        for (int i = 0, picked = 0; i < 2000 && picked < 3; i++) begin
          index = random.range(0, 127);
          if (!(sources[d].owned_y[index] inside {0, 7, 14})) continue;
          die_cases(sources[d].owned_x[index], sources[d].owned_y[index]);
          picked++;
        end
      end

      // reversed bounds and chunks wider than both tests
      for (int i = 0; i < 8; i++) chunk_queue.push_back(with_tag(shaped_chunk(3)));
      for (int i = 0; i < 8; i++) chunk_queue.push_back(with_tag(shaped_chunk(2)));
      for (int i = 0; i < 200; i++) chunk_queue.push_back(random_chunk());
      wait_chunks();
      if (verdicts - judged != verdicts_exact - exact) begin
        fail($sformatf("%0d of %0d settled verdicts were not exact", (verdicts - judged) - (verdicts_exact - exact),
                       verdicts - judged));
      end
      neighbour_writes();

      // far-plane chunks on the region test right after a clear
      send_clears();
      wait_cycles(LINK_APPLY_CYCLES + 12);
      for (int i = 0; i < 40; i++) begin
        rx = random.range(0, 28);
        ry = random.range(0, 12);
        chunk_queue.push_back(chunk_at(128 * rx, 128 * (rx + 1 + i % 3) + 127, 128 * ry, 128 * ry + 127 + 128 * (i % 2),
                                       cfg.reverse_z ? 0 : 32767));
        chunk_queue.push_back(chunk_at(128 * rx, 128 * rx + 127, 128 * ry, 128 * (ry + 1 + i % 3) + 100,
                                       cfg.reverse_z ? 0 : 32767));
      end
      wait_chunks();
      wait_store_valid();

      note("windows across a region column at every origin phase, on every die");
      wait_cycles(SWEEP_WORDS + 60);
      window_phase_cases();
    end
    finish_run();
  endtask

  // window chunks over the first regions that each die owns
  function automatic bit [119:0] focus_chunk(int regions, int z);
    config_t cfg;
    int die;
    int region;
    int tx;
    int ty;
    cfg = configs.current();
    die = random.range(0, 3);
    region = random.range(0, regions - 1);
    tx = 4 * sources[die].owned_x[region] + random.range(0, 3);
    ty = 4 * sources[die].owned_y[region] + random.range(0, 3);
    if (z < 0) z = cfg.reverse_z ? sources[die].tile_zmin[tx][ty] + random.range(-30, 30)
                                  : sources[die].tile_zmax[tx][ty] + random.range(-30, 30);
    return chunk_at(32 * tx, 32 * tx + random.range(0, 100), 32 * ty, 32 * ty + random.range(0, 70), z);
  endfunction

  // tiles near in one epoch, core reset, then chunks during the sweep of the first clear
  task automatic stale_epoch_case(int chunk_cycles);
    bit [31:0] status;
    bit swept;
    for (int d = 0; d < 4; d++) begin
      sources[d].step = 32000;
      sources[d].focus = 4;
    end
    for (int i = 0; i < 64; i++) begin
      for (int d = 0; d < 4; d++) link_queue[d].push_back(sources[d].next_message());
    end
    settle_links();
    assert_core_reset(CORE_RESET_CYCLES);
    wait_up();
    send_clears();
    for (int i = 0; i < chunk_cycles; i++) begin
      chunk_queue.push_back(focus_chunk(4, configs.current().reverse_z ? 0 : 32767));
      chunk_queue.push_back(focus_chunk(4, configs.current().reverse_z ? 1 : 32766));
    end
    swept = 0;
    for (int i = 0; i < 30; i++) begin
      read_status(status);
      if (status[7:4] != 0) swept = 1;
      if (status[3:0] == 4'hf) break;
      wait_cycles(4);
    end
    if (!swept) fail("no sweep seen after the first clear");
    wait_chunks();
    wait_store_valid();
    for (int d = 0; d < 4; d++) begin
      sources[d].step = 4000;
      sources[d].focus = 0;
    end
  endtask

  task automatic test_clears();
    config_t cfg;
    bit [31:0] status;
    bit busy_seen;
    watchdog_ns = 60000.0;
    cfg = random_config(1, 0);
    set_config(cfg);
    wait_store_valid();

    note("stale words of an older epoch after a core reset");
    stale_epoch_case(200);

    note("tile updates, sweeps and tests on the same few words");
    for (int d = 0; d < 4; d++) begin
      sources[d].focus = 2;
      sources[d].region_percent = 0;
      link_traffic[d] = 1;
    end
    wait_cycles(300);
    link_measure = 1;
    for (int d = 0; d < 4; d++) link_stalls[d] = 0;
    for (int step = 0; step < 16; step++) begin
      for (int i = 0; i < 360; i++) chunk_queue.push_back(focus_chunk(2, -1));
      wait_cycles(180);
      link_queue[step % 4].push_back(sources[step % 4].clear());
      wait_cycles(180);
    end
    wait_chunks();
    link_measure = 0;
    for (int d = 0; d < 4; d++) begin
      if (link_stalls[d] != 0) fail($sformatf("link %0d held %0d cycles while a sweep ran", d, link_stalls[d]));
    end

    note("a clear during a sweep waits for it");
    busy_seen = 0;
    for (int step = 0; step < 3; step++) begin
      link_queue[0].push_back(sources[0].clear());
      link_queue[1].push_back(sources[1].clear());
      for (int i = 0; i < 20; i++) begin
        link_queue[0].push_back(sources[0].next_message());
        link_queue[1].push_back(sources[1].next_message());
      end
      link_queue[0].push_back(sources[0].clear());
      link_queue[1].push_back(sources[1].clear());
      for (int i = 0; i < 300; i++) chunk_queue.push_back(focus_chunk(2, -1));
      for (int i = 0; i < 12; i++) begin
        read_status(status);
        if (status[5:4] != 0) busy_seen = 1;
      end
      wait_chunks();
    end
    if (!busy_seen) fail("sweep_busy never seen");
    for (int d = 0; d < 4; d++) begin
      link_traffic[d] = 0;
      sources[d].focus = 0;
      sources[d].region_percent = 15;
    end
    settle_links();
    for (int i = 0; i < 40; i++) begin
      read_status(status);
      if (status[7:4] == 0) break;
    end
    if (status[3:0] != 4'hf) fail($sformatf("store valid lost after clears, STATUS %08h", status));

    note("a waiting clear stops the core side while every link offers a message in each cycle");
    waiting_clear_burst();
    finish_run();
  endtask

  // messages taken until linkN_ready first falls, and cycles held off once it has risen again
  task automatic burst_monitor(int d, output int taken_first, output int held_later, output int phase);
    bit taken;
    taken_first = 0;
    held_later = 0;
    phase = 0;
    while (link_queue[d].size() > 0 || link_valid[d]) begin
      @(posedge link_clk[d]);
      taken = link_valid[d] && sampled_link_ready[d] === 1'b1;
      case (phase)
        0: if (taken) taken_first++;
           else if (link_valid[d]) phase = 1;
        1: if (taken) phase = 2;
        default: if (link_valid[d] && !taken) held_later++;
      endcase
    end
  endtask

  // Each die takes a clear, which starts a sweep, then a second clear that waits for it at the head of the fifo,
  // followed by region updates. Region entries are written at once and never swept, so each update must show as
  // a removal afterwards, whatever the sweeps did.
  task automatic waiting_clear_burst();
    config_t cfg;
    bit used [4][32][16];
    int regions_x [4][$];
    int regions_y [4][$];
    int taken_first [4];
    int held_later [4];
    int phase [4];
    int index;
    int rx;
    int ry;
    int near;
    cfg = configs.current();
    for (int d = 0; d < 4; d++) link_queue[d].push_back(sources[d].clear());
    wait_cycles(LINK_APPLY_CYCLES + 10);

    for (int d = 0; d < 4; d++) begin
      link_queue[d].push_back(sources[d].clear());
      for (int x = 0; x < 32; x++) for (int y = 0; y < 16; y++) used[d][x][y] = 0;
      while (link_queue[d].size() < 2 * LINK_FIFO_DEPTH) begin
        index = random.range(0, 127);
        rx = sources[d].owned_x[index];
        ry = sources[d].owned_y[index];
        if (rx == 31 || used[d][rx][ry] || used[d][rx + 1][ry]) continue;
        regions_x[d].push_back(rx);
        regions_y[d].push_back(ry);
        for (int x = rx; x <= rx + 1; x++) begin
          if (owner(cfg, x, ry) != d) continue;
          used[d][x][ry] = 1;
          near = random.range(800, 1000);
          link_queue[d].push_back(cfg.reverse_z ? region_message(x, ry, 15'(32767 - near), 15'd32767)
                                                : region_message(x, ry, 15'd0, 15'(near)));
        end
      end
    end
    fork
      burst_monitor(0, taken_first[0], held_later[0], phase[0]);
      burst_monitor(1, taken_first[1], held_later[1], phase[1]);
      burst_monitor(2, taken_first[2], held_later[2], phase[2]);
      burst_monitor(3, taken_first[3], held_later[3], phase[3]);
    join
    for (int d = 0; d < 4; d++) begin
      note($sformatf("link %0d took %0d messages before it was held off", d, taken_first[d]));
      if (phase[d] == 0) fail($sformatf("link %0d was never held off behind a waiting clear", d));
      else if (phase[d] == 1) fail($sformatf("link %0d was never released", d));
      if (taken_first[d] < LINK_FIFO_DEPTH - 2 || taken_first[d] > LINK_FIFO_DEPTH + 2) begin
        fail($sformatf("link %0d took %0d messages into a stopped fifo of %0d", d, taken_first[d], LINK_FIFO_DEPTH));
      end
      if (held_later[d] != 0) fail($sformatf("link %0d held %0d cycles while its fifo drained", d, held_later[d]));
    end

    settle_links();
    wait_cycles(SWEEP_WORDS + 40);
    for (int d = 0; d < 4; d++) begin
      for (int i = 0; i < regions_x[d].size(); i++) begin
        chunk_queue.push_back(chunk_at(128 * regions_x[d][i] + random.range(0, 31), 128 * regions_x[d][i] + 160 + random.range(0, 95),
                                       128 * regions_y[d][i] + random.range(0, 60), 128 * regions_y[d][i] + random.range(64, 127),
                                       16000));
      end
    end
    wait_chunks();
  endtask

  task automatic recover(config_t cfg, bit [3:0] dies = 4'hf);
    wait_up();
    set_config(cfg, 0);
    send_clears(dies);
    wait_store_valid(dies, 80);
  endtask

  task automatic check_up_rise(longint released);
    wait_up();
    if (router_up_rise < released + 1 || router_up_rise > released + 8) begin
      fail($sformatf("sampled_route_out_up rose %0d cycles after the core reset ended", router_up_rise - released));
    end
  endtask

  task automatic traffic_on();
    for (int d = 0; d < 4; d++) link_traffic[d] = 1;
    chunk_stream = 1;
  endtask

  // Die d hides a chunk on its tile beside a region of another die, which keeps every chunk in flight. A link
  // reset clears the flag at the third core edge at which it is seen low, so the verdict of edge 7 removes die d
  // from every chunk whose edge 7 comes no later than that edge, and from none after it.
  task automatic link_reset_verdicts(int d);
    config_t cfg;
    int index;
    int rx;
    int ry;
    longint third_edge;
    bit removed;
    cfg = configs.current();
    do begin
      index = random.range(0, 127);
      rx = sources[d].owned_x[index];
      ry = sources[d].owned_y[index];
    end while (rx == 31 || owner(cfg, rx + 1, ry) == d);
    send_tile(d, 4 * rx + 3, 4 * ry, 1);
    settle_links();
    outcome_log = 1;
    outcome_accepted.delete();
    outcome_removed.delete();
    fork
      for (int i = 0; i < 60; i++) begin
        chunk_queue.push_back(chunk_at(32 * (4 * rx + 3) + 5, 32 * (4 * rx + 4) + 5, 32 * 4 * ry + 3, 32 * 4 * ry + 20,
                                       cfg.reverse_z ? 30000 : 2000));
        wait_cycles(1);
      end
      begin
        wait_cycles(30);
        assert_link_reset(d, LINK_RESET_CYCLES);
      end
    join
    wait_chunks();
    drain();
    outcome_log = 0;
    third_edge = link_reset_third_edge[d];
    if (outcome_accepted.size() < 50) fail($sformatf("only %0d chunks left around the link %0d reset", outcome_accepted.size(), d));
    foreach (outcome_accepted[i]) begin
      removed = outcome_removed[i][d];
      if (outcome_accepted[i] + 7 <= third_edge && !removed) begin
        fail($sformatf("die %0d kept a hidden chunk taken %0d cycles before the third core edge of its link reset",
                       d, third_edge - outcome_accepted[i]));
      end
      if (outcome_accepted[i] + 7 > third_edge && removed) begin
        fail($sformatf("die %0d removed from a chunk taken %0d cycles before the third core edge of its link reset",
                       d, third_edge - outcome_accepted[i]));
      end
    end
    link_queue[d].push_back(sources[d].clear());
    wait_store_valid(4'(1 << d), 80);
  endtask

  // A chunk is offered through the core reset and must be taken at the third core edge after it, and a clear
  // through each link reset, taken at the fourth link edge after it.
  task automatic first_accesses();
    bit [119:0] chunk;
    chunk_stream = 0;
    drain();
    chunk = near_chunk();
    watched_chunk = chunk_id(chunk);
    watched_left = 0;
    watched_edge = -1;
    fork
      assert_core_reset(CORE_RESET_CYCLES);
      begin
        wait_cycles(CORE_RESET_CYCLES / 2);
        chunk_queue.push_back(chunk);
      end
    join
    wait_up();
    wait_cycles(40);
    if (watched_edge != 3) fail($sformatf("chunk offered through the core reset taken at the core edge %0d after it", watched_edge));
    if (!watched_left) fail("chunk offered through the core reset never left");
    watched_chunk = 0;
    send_clears();
    wait_store_valid();

    for (int d = 0; d < 4; d++) begin
      fork
        assert_link_reset(d, LINK_RESET_CYCLES);
        begin
          repeat (LINK_RESET_CYCLES / 2) @(posedge link_clk[d]);
          link_first_offer[d] = 1;
          link_queue[d].push_back(sources[d].clear());
        end
      join
      wait_store_valid(4'(1 << d), 80);
      if (link_first_offer[d]) fail($sformatf("clear offered through the link %0d reset was never taken", d));
    end
  endtask

  // a write and a read both wait for their responses when the register reset comes, and neither response follows
  task automatic axi_reset_mid_transaction();
    bit [31:0] value;
    bit [1:0] resp;
    @(posedge axi_clk);
    s_axi_awaddr <= #(DRIVE) ADDR_CTRL;
    s_axi_awvalid <= #(DRIVE) 1;
    s_axi_wdata <= #(DRIVE) registers.read_static(ADDR_CTRL);
    s_axi_wstrb <= #(DRIVE) 4'hf;
    s_axi_wvalid <= #(DRIVE) 1;
    s_axi_araddr <= #(DRIVE) ADDR_CHECKER;
    s_axi_arvalid <= #(DRIVE) 1;
    for (int i = 0; i < 20 && (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid); i++) begin
      @(posedge axi_clk);
      if (sampled_s_axi_awready === 1'b1) s_axi_awvalid <= #(DRIVE) 0;
      if (sampled_s_axi_wready === 1'b1) s_axi_wvalid <= #(DRIVE) 0;
      if (sampled_s_axi_arready === 1'b1) s_axi_arvalid <= #(DRIVE) 0;
    end
    repeat (3) @(posedge axi_clk);
    if (sampled_s_axi_bvalid !== 1'b1 || sampled_s_axi_rvalid !== 1'b1) fail("responses not waiting before the register reset");
    assert_axi_reset(AXI_RESET_CYCLES);
    s_axi_bready <= #(DRIVE) 1;
    s_axi_rready <= #(DRIVE) 1;
    repeat (8) begin
      @(posedge axi_clk);
      if (sampled_s_axi_bvalid !== 1'b0 || sampled_s_axi_rvalid !== 1'b0) fail("response to a transaction from before the register reset");
    end
    s_axi_bready <= #(DRIVE) 0;
    s_axi_rready <= #(DRIVE) 0;
    expect_register(ADDR_CTRL, 0);
  endtask

  // A write and a read are offered from the first cycle after the register reset ends, and both must be taken at
  // its third axi edge. The loop below starts at the first edge at which the reset is seen high.
  task automatic axi_reset_then_access(int cycles);
    int taken [2];
    fork
      assert_axi_reset(cycles);
      begin
        wait_axi_reset_end();
        s_axi_awaddr <= #(DRIVE) ADDR_CTRL;
        s_axi_awvalid <= #(DRIVE) 1;
        s_axi_wdata <= #(DRIVE) 0;
        s_axi_wstrb <= #(DRIVE) 4'hf;
        s_axi_wvalid <= #(DRIVE) 1;
        s_axi_araddr <= #(DRIVE) ADDR_CHECKER;
        s_axi_arvalid <= #(DRIVE) 1;
        taken = '{-1, -1};
        for (int i = 1; i < 20 && (taken[0] < 0 || taken[1] < 0); i++) begin
          @(posedge axi_clk);
          if (taken[0] < 0 && sampled_s_axi_awready === 1'b1 && sampled_s_axi_wready === 1'b1) begin
            taken[0] = i + 1;
            s_axi_awvalid <= #(DRIVE) 0;
            s_axi_wvalid <= #(DRIVE) 0;
          end
          if (taken[1] < 0 && sampled_s_axi_arready === 1'b1) begin
            taken[1] = i + 1;
            s_axi_arvalid <= #(DRIVE) 0;
          end
        end
      end
    join
    s_axi_bready <= #(DRIVE) 1;
    s_axi_rready <= #(DRIVE) 1;
    for (int i = 0; i < 20 && !(sampled_s_axi_bvalid === 1'b1 && sampled_s_axi_rvalid === 1'b1); i++) @(posedge axi_clk);
    if (sampled_s_axi_bresp !== RESP_OKAY || sampled_s_axi_rresp !== RESP_OKAY || sampled_s_axi_rdata !== 32'h0000_e400) begin
      fail($sformatf("accesses after the register reset answered %0d and %0d with %08h", sampled_s_axi_bresp,
                     sampled_s_axi_rresp, sampled_s_axi_rdata));
    end
    @(posedge axi_clk);
    s_axi_bready <= #(DRIVE) 0;
    s_axi_rready <= #(DRIVE) 0;
    if (taken[0] != 3 || taken[1] != 3) begin
      fail($sformatf("write and read after the register reset taken at the axi edges %0d and %0d after it", taken[0], taken[1]));
    end
  endtask

  task automatic test_resets();
    config_t cfg;
    config_t owned;
    config_t defaults;
    longint released;
    longint previous;
    bit [31:0] value;
    bit [1:0] resp;
    int offset;
    watchdog_ns = 90000.0;
    chunk_valid_percent = 80;
    cfg = random_config(1, 0);
    cfg.die_map = 8'h1b;
    defaults = configs.changes[0].cfg;
    set_config(cfg);
    wait_store_valid();
    traffic_on();
    wait_cycles(400);

    note("core reset alone keeps the programmed map and the router's state");
    assert_core_reset(CORE_RESET_CYCLES);
    released = cycle;
    check_up_rise(released - RESET_EFFECT_CYCLES);
    send_clears();
    wait_store_valid();
    wait_cycles(300);

    note("register reset alone, then an access in its first cycle");
    pause_links();
    axi_reset_then_read(AXI_RESET_CYCLES, ADDR_CHECKER, value);
    if (value != 32'h0000_e400) fail($sformatf("CHECKER after register reset reads %08h", value));
    wait_applied();
    axi_reset_then_access(AXI_RESET_CYCLES);
    wait_applied();

    note("register reset alone while a write and a read wait for their responses");
    axi_reset_mid_transaction();
    wait_applied();
    for (int d = 0; d < 4; d++) sources[d].set_config(registers.configuration());
    wait_cycles(100);
    set_config(cfg, 0);
    send_clears();
    traffic_on();
    wait_store_valid();
    wait_cycles(200);

    // The dies keep the programmed checkerboard, so their updates fall outside the reset map.
    note("register reset alone in mid-traffic, ownership unknown until CHECKER is written");
    owned = cfg;
    owned.block_shift = 1;
    owned.die_map = DIE_MAP_DEFAULT;
    set_config(owned);
    wait_store_valid();
    traffic_on();
    wait_cycles(300);
    assert_axi_reset(AXI_RESET_CYCLES);
    wait_applied();
    write_register(ADDR_CTRL, 32'h1);
    previous = chunks_out;
    wait_cycles(400);
    if (chunks_out - previous < 100) fail($sformatf("only %0d chunks left while the ownership was unknown", chunks_out - previous));
    check_error_register();
    expect_register(ADDR_ERROR, 0);

    // refused, since die_map 00 is no permutation
    write_register(ADDR_CHECKER, 32'h0000_0001);
    read_status(value);
    set_config(owned);
    wait_store_valid();
    wait_cycles(300);
    set_config(cfg);
    wait_store_valid();

    note("each link reset alone");
    for (int d = 0; d < 4; d++) begin
      previous = trackers[d].accepted;
      assert_link_reset(d, LINK_RESET_CYCLES);
      link_queue[d].push_back(sources[d].clear());
      wait_store_valid(4'(1 << d), 80);
      if (trackers[d].accepted == previous) fail($sformatf("link %0d took nothing after its reset", d));
    end

    note("store-valid of each die against the edge of its link reset");
    for (int d = 0; d < 4; d++) link_traffic[d] = 0;
    chunk_stream = 0;
    drain();
    send_clears();
    wait_store_valid();
    wait_cycles(SWEEP_WORDS + 60);
    for (int d = 0; d < 4; d++) link_reset_verdicts(d);

    note("a chunk offered through the core reset and a clear through each link reset");
    first_accesses();
    traffic_on();
    wait_cycles(200);

    note("every reset together at its minimum length");
    pause_links();
    fork
      assert_core_reset(CORE_RESET_CYCLES);
      assert_axi_reset(AXI_RESET_CYCLES);
      assert_link_reset(0, LINK_RESET_CYCLES);
      assert_link_reset(1, LINK_RESET_CYCLES);
      assert_link_reset(2, LINK_RESET_CYCLES);
      assert_link_reset(3, LINK_RESET_CYCLES);
    join
    for (int d = 0; d < 4; d++) sources[d].set_config(registers.configuration());
    recover(cfg);
    traffic_on();
    wait_cycles(200);

    note("a core reset or a link reset in each cycle of a message crossing");
    for (int step = 0; step < 20; step++) begin
      offset = step / 2;
      previous = trackers[1].accepted;
      link_queue[1].push_back(sources[1].clear());
      for (int i = 0; i < 200 && trackers[1].accepted == previous; i++) @(posedge link_clk[1]);
      wait_cycles(offset);
      if (step % 2 == 0) begin
        assert_core_reset(CORE_RESET_CYCLES + offset);
        send_clears();
      end else begin
        assert_link_reset(1, LINK_RESET_CYCLES);
        link_queue[1].push_back(sources[1].clear());
      end
      wait_store_valid(4'hf, 80);
      wait_cycles(60);
    end
    for (int offset = 0; offset < 4; offset++) begin
      previous = trackers[2].accepted;
      for (int i = 0; i < 200 && trackers[2].accepted == previous; i++) @(posedge link_clk[2]);
      repeat (offset) @(posedge link_clk[2]);
      assert_link_reset(2, LINK_RESET_CYCLES);
      link_queue[2].push_back(sources[2].clear());
      wait_store_valid(4'b0100, 80);
    end

    note("resets of random length from random traffic states");
    for (int i = 0; i < 3; i++) begin
      wait_cycles(random.range(20, 300));
      case (random.range(0, 2))
        0: begin
          assert_core_reset(CORE_RESET_CYCLES + random.range(0, 20));
          send_clears();
        end
        1: begin
          assert_link_reset(i % 4, LINK_RESET_CYCLES + random.range(0, 20));
          link_queue[i % 4].push_back(sources[i % 4].clear());
        end
        default: begin
          pause_links();
          assert_axi_reset(AXI_RESET_CYCLES + random.range(0, 10));
          wait_applied();
          for (int d = 0; d < 4; d++) sources[d].set_config(registers.configuration());
          recover(cfg);
          traffic_on();
        end
      endcase
      wait_store_valid(4'hf, 80);
    end
    for (int d = 0; d < 4; d++) link_traffic[d] = 0;
    finish_run();
  endtask

  task automatic test_config();
    config_t cfg;
    config_t next;
    bit [31:0] status;
    watchdog_ns = 70000.0;
    cfg = random_config(1, 0);
    set_config(cfg);
    wait_store_valid();
    traffic_on();
    wait_cycles(300);
    for (int step = 0; step < 7; step++) begin
      next = cfg;
      case (step)
        0, 3: next = random_config(1, cfg.reverse_z);
        1, 4: next.reverse_z = !cfg.reverse_z;
        2: next.filter_enable = 0;
        5: next.filter_enable = 1;
        default: begin
          next = random_config(1, !cfg.reverse_z);
          next.filter_enable = 0;
        end
      endcase
      longest_accept_gap = 0;
      set_config(next);
      if (next.reverse_z != cfg.reverse_z || next.die_map != cfg.die_map || next.block_shift != cfg.block_shift) begin
        if (longest_accept_gap < LATENCY_CYCLES) fail($sformatf("intake gap of %0d cycles at an apply", longest_accept_gap));
      end
      cfg = next;
      if (cfg.filter_enable) wait_store_valid();
      wait_cycles(300);
    end

    note("a second write while the first apply drains");
    pause_links();
    for (int i = 0; i < 2; i++) begin
      // a write back to the applied values may cancel the apply, which is legal but leaves the stores valid
      do next = random_config(1, cfg.reverse_z);
      while (next.die_map == cfg.die_map && next.block_shift == cfg.block_shift);
      write_register(ADDR_CHECKER, {16'b0, next.die_map, 6'b0, next.block_shift});
    end
    wait_applied();
    for (int d = 0; d < 4; d++) sources[d].set_config(registers.configuration());
    send_clears();
    traffic_on();
    wait_store_valid();
    wait_cycles(300);
    read_status(status);
    for (int d = 0; d < 4; d++) link_traffic[d] = 0;
    finish_run();
  endtask

  task automatic test_link_errors();
    config_t cfg;
    int ox;
    int oy;
    int ux;
    int uy;
    int tx;
    int ty;
    bit [47:0] message;
    watchdog_ns = 60000.0;
    cfg = random_config(1, 0);
    set_config(cfg);
    wait_store_valid();

    note("unowned updates aimed at the words of owned tiles must not land");
    for (int d = 0; d < 4; d++) begin
      ox = sources[d].owned_x[random.range(0, 127)];
      oy = sources[d].owned_y[0];
      for (int i = 0; i < 128; i++) begin
        if (sources[d].owned_x[i] == ox) oy = sources[d].owned_y[i];
      end
      ux = ox ^ (1 << cfg.block_shift);
      uy = oy;
      tx = 4 * ux + random.range(0, 3);
      ty = 4 * uy + random.range(0, 3);
      link_queue[d].push_back(tile_message(tx, ty, 0, 15'd10));
      link_queue[d].push_back(region_message(ux, uy, 0, 15'd10));
      settle_links();
      check_error_register();
      for (int t = 0; t < 16; t++) begin
        chunk_queue.push_back(chunk_at(128 * ox + 32 * (t % 4), 128 * ox + 32 * (t % 4) + 20,
                                       128 * oy + 32 * (t / 4), 128 * oy + 32 * (t / 4) + 20, 20000));
      end
      chunk_queue.push_back(chunk_at(128 * ox, 128 * ox + 127, 128 * oy, 128 * oy + 127 + 128 * (oy < 15), 20000));
      wait_chunks();
      write_register(ADDR_ERROR, 32'(1 << d));
      check_error_register();
    end

    note("reserved kind, and zero fields that carry ones");
    for (int d = 0; d < 4; d++) begin
      link_queue[d].push_back({KIND_RESERVED, 46'h2aaa_aaaa_aaaa});
      ox = sources[d].owned_x[5];
      oy = sources[d].owned_y[5];
      message = sources[d].tile_update(4 * ox + 1, 4 * oy + 2);
      message[32:30] = 3'b111;
      link_queue[d].push_back(message);
      message = sources[d].region_update(ox, oy);
      message[36:30] = 7'h55;
      link_queue[d].push_back(message);
    end
    settle_links();
    check_error_register();
    for (int d = 0; d < 4; d++) begin
      ox = sources[d].owned_x[5];
      oy = sources[d].owned_y[5];
      queue_depths(128 * ox + 32, 128 * ox + 40, 128 * oy + 64, 128 * oy + 70, 0);
    end
    wait_chunks();
    write_register(ADDR_ERROR, 32'h0000_000f, 4'b0010);
    check_error_register();
    write_register(ADDR_ERROR, 32'h0000_000f);
    check_error_register();
    message = sources[3].clear();
    message[45:8] = 38'h12_3456_789a;
    link_queue[3].push_back(message);
    settle_links();
    wait_store_valid();

    note("mixed traffic with bad messages");
    for (int d = 0; d < 4; d++) begin
      sources[d].unowned_percent = 15;
      sources[d].reserved_percent = 5;
    end
    traffic_on();
    wait_cycles(1500);
    for (int d = 0; d < 4; d++) link_traffic[d] = 0;
    settle_links();
    check_error_register();
    finish_run();
  endtask

  // One chunk waits in the queue without a credit. A second chunk is offered, and two credits follow it in
  // consecutive cycles after each offset, so that at one offset the second chunk reaches the output stage in the
  // cycle after the queued chunk is read. It must follow the queued chunk out, not replace it.
  task automatic queue_then_bypass();
    router_hold = 1;
    for (int i = 0; i < 400 && router_granted > 0; i++) begin
      chunk_queue.push_back(near_chunk());
      wait_cycles(LATENCY_CYCLES + 4);
    end
    if (router_granted != 0) fail($sformatf("%0d credits left after the router stopped", router_granted));
    for (int offset = 0; offset < 14; offset++) begin
      chunk_queue.push_back(near_chunk());
      wait_cycles(LATENCY_CYCLES + 6);
      chunk_queue.push_back(near_chunk());
      wait_cycles(offset);
      router_buffers += 2;
      router_extra = 2;
      wait_cycles(LATENCY_CYCLES + 12);
      if (router_granted != 0) fail($sformatf("%0d credits left after the queued and the offered chunk", router_granted));
    end
    router_hold = 0;
    wait_cycles(200);
  endtask

  task automatic test_credits();
    longint out_before;
    longint accepted_before;
    int run;
    int longest;
    bit [31:0] value;
    watchdog_ns = 60000.0;

    note("queue full without credits");
    router_hold = 1;
    wait_cycles(20);
    out_before = chunks_out;
    accepted_before = chunks_accepted;
    run = router_granted;
    chunk_stream = 1;
    wait_cycles(600);
    if (chunks_accepted - accepted_before != run + QUEUE_DEPTH) begin
      fail($sformatf("took %0d chunks against %0d credits and a queue of %0d", chunks_accepted - accepted_before,
                     run, QUEUE_DEPTH));
    end
    if (sampled_chunk_in_ready !== 1'b0) fail("intake open with the queue full");
    router_hold = 0;
    wait_cycles(400);

    note("back-pressure from a slow router");
    router_drain_percent = 12;
    wait_cycles(1200);
    router_drain_percent = 100;

    note("bursts of credits, so that chunks alternate between bypass and queue");
    for (int i = 0; i < 40; i++) begin
      router_hold = random.chance(50);
      wait_cycles(random.range(5, 40));
    end
    router_hold = 0;
    drain();

    note("the last queued chunk leaves on a credit while the next one reaches the output stage");
    queue_then_bypass();

    note("two credits, each returned in the cycle its chunk leaves, keep the output busy");
    router_buffers = 2;
    assert_core_reset(CORE_RESET_CYCLES);
    check_up_rise(cycle - RESET_EFFECT_CYCLES);
    wait_cycles(4);
    credit_echo = 1;
    chunk_stream = 1;
    run = 0;
    longest = 0;
    wait_cycles(200);
    out_before = chunks_out;
    for (int i = 0; i < 200; i++) begin
      @(posedge core_clk);
      if (sampled_route_out_valid === 1'b1) run++;
      else run = 0;
      if (run > longest) longest = run;
    end
    if (longest < 2 || out_before > chunks_out - 100) begin
      fail($sformatf("recycled credits stalled, %0d chunks in a row", longest));
    end
    chunk_stream = 0;
    drain();
    credit_echo = 0;

    note("credits beyond the counter's range");
    router_buffers = 300;
    router_hold = 1;
    assert_core_reset(CORE_RESET_CYCLES);
    wait_up();
    router_hold = 0;
    wait_cycles(400);
    router_hold = 1;
    out_before = chunks_out;
    chunk_stream = 1;
    wait_cycles(800);
    if (chunks_out - out_before != CREDIT_LIMIT) begin
      fail($sformatf("%0d chunks left on %0d credits", chunks_out - out_before, CREDIT_LIMIT));
    end
    check_error_register();
    read_register(ADDR_ERROR, value);
    if (!value[4]) fail("credit overflow not flagged");
    write_register(ADDR_ERROR, 32'h10);
    check_error_register();
    router_hold = 0;
    finish_run();
  endtask

  // one run for each counterexample of the versioning models

  task automatic wait_sweep_end(int die, output longint ended);
    bit [31:0] status;
    bit seen;
    seen = 0;
    ended = 0;
    for (int i = 0; i < 400; i++) begin
      read_status(status);
      if (status[4 + die]) seen = 1;
      if (seen && !status[4 + die]) begin
        ended = cycle;
        return;
      end
    end
    fail($sformatf("sweep of die %0d never ended", die));
  endtask

  task automatic identity_filter();
    config_t cfg;
    cfg.checker_written = 1;
    cfg.filter_enable = 1;
    cfg.reverse_z = 0;
    cfg.block_shift = 0;
    cfg.die_map = DIE_MAP_DEFAULT;
    set_config(cfg, 0);
    send_clears();
    wait_store_valid();
  endtask

  task automatic test_counterexamples();
    bit [31:0] value;
    bit [31:0] dropped;
    longint ended;
    watchdog_ns = 40000.0;
    identity_filter();

    // stale word read before its sweep write, on the last word of an ascending sweep
    link_queue[0].push_back(sources[0].tile_update(120, 56));
    link_queue[0].push_back(tile_message(120, 56, 15'd0, 15'd1000));
    settle_links();
    assert_core_reset(CORE_RESET_CYCLES);
    wait_up();
    read_register(ADDR_COUNTERS + 12'h4, dropped);
    link_queue[0].push_back(sources[0].clear());
    chunk_stream = 0;
    fork
      wait_sweep_end(0, ended);
      for (int i = 0; i < 3000 && ended == 0; i++) begin
        chunk_queue.push_back(chunk_at(32 * 120, 32 * 120 + 31, 32 * 56, 32 * 56 + 31, 2000));
        wait_cycles(1);
      end
    join
    for (int i = 0; i < 16; i++) begin
      chunk_queue.push_back(chunk_at(32 * 120, 32 * 120 + 31, 32 * 56, 32 * 56 + 31, 2000));
      wait_cycles(1);
    end
    wait_chunks();
    drain();
    expect_register(ADDR_COUNTERS + 12'h4, dropped);
    send_clears(4'b1110, 0);
    wait_store_valid();

    // the tiles of region (0, 0) fill word 0, the first word of every sweep, in all eight macros. written in
    // epoch 1, they carry the epoch that the first clear after the reset selects again.
    note("stale words at the start of the first sweep");
    near_corner(1000);
    settle_links();
    assert_core_reset(CORE_RESET_CYCLES);
    wait_up();
    read_register(ADDR_COUNTERS + 12'h4, dropped);
    link_queue[0].push_back(sources[0].clear());
    wait_sweep_end(0, ended);
    wait_store_valid(4'b0001);

    // one chunk on each tile
    for (int t = 0; t < 16; t++) begin
      chunk_queue.push_back(chunk_at(32 * (t % 4), 32 * (t % 4) + 31, 32 * (t / 4), 32 * (t / 4) + 31, 2000));
    end
    wait_chunks();
    drain();
    expect_register(ADDR_COUNTERS + 12'h4, dropped);
    send_clears(4'b1110, 0);
    wait_store_valid();

    // Every tile of die 0 is near in epoch 1, so a word that the first sweep after the reset skips hides the chunk
    // on its two tiles. The clear lands at a different core cycle after each reset, which moves the sweep's start.
    note("stale words in every word of every macro at the first sweep");
    for (int round = 0; round < 3; round++) begin
      for (int region = 0; region < 128; region++) begin
        for (int t = 0; t < 16; t++) begin
          link_queue[0].push_back(tile_message(4 * sources[0].owned_x[region] + t % 4, 4 * sources[0].owned_y[region] + t / 4,
                                               15'd0, 15'd1000));
        end
      end
      settle_links();
      assert_core_reset(CORE_RESET_CYCLES);
      wait_up();
      read_register(ADDR_COUNTERS + 12'h4, dropped);
      wait_cycles(round);
      link_queue[0].push_back(sources[0].clear());
      wait_sweep_end(0, ended);
      wait_store_valid(4'b0001);
      // one chunk on the two tiles of each word
      for (int region = 0; region < 128; region++) begin
        for (int word = 0; word < 8; word++) begin
          chunk_queue.push_back(chunk_at(32 * (4 * sources[0].owned_x[region] + word % 4),
                                         32 * (4 * sources[0].owned_x[region] + word % 4) + 31,
                                         32 * (4 * sources[0].owned_y[region] + 2 * (word / 4)),
                                         32 * (4 * sources[0].owned_y[region] + 2 * (word / 4)) + 63, 2000));
        end
      end
      wait_chunks();
      drain();
      expect_register(ADDR_COUNTERS + 12'h4, dropped);
      send_clears(4'b1110, 0);
      wait_store_valid();
    end

    note("region update of a new frame against a chunk of the old one");
    fork
      begin
        wait_cycles(8);
        link_queue[0].push_back(sources[0].clear());
        link_queue[0].push_back(region_message(0, 0, 15'd0, 15'd1000));
      end
      for (int i = 0; i < 60; i++) begin
        chunk_queue.push_back(chunk_at(0, 255, 0, 255, 2000));
        wait_cycles(1);
      end
    join
    wait_chunks();
    settle_links();
    wait_store_valid();

    note("update for a region that shares the owned slot");
    link_queue[0].push_back(tile_message(4, 0, 15'd0, 15'd1000));
    settle_links();
    chunk_queue.push_back(chunk_at(0, 31, 0, 31, 2000));
    wait_chunks();
    check_error_register();
    read_register(ADDR_ERROR, value);
    if (!value[0]) fail("update for a slot-sharing region left no error");
    write_register(ADDR_ERROR, 32'h1);

    note("link reset during the first sweep");
    assert_core_reset(CORE_RESET_CYCLES);
    wait_up();
    link_queue[0].push_back(sources[0].clear());
    link_queue[0].push_back(tile_message(0, 0, 15'd0, 15'd1000));
    send_clears(4'b1110, 0);
    wait_cycles(LINK_APPLY_CYCLES + 20);
    assert_link_reset(0, LINK_RESET_CYCLES);
    wait_sweep_end(0, ended);
    for (int i = 0; i < 40; i++) begin
      chunk_queue.push_back(chunk_at(0, 31, 0, 31, 2000));
      wait_cycles(1);
    end
    wait_chunks();
    read_status(value);
    if (value[0]) fail("store valid set by a sweep from before the link reset");
    link_queue[0].push_back(sources[0].clear());
    wait_store_valid();

    new_frame_case();
    finish_run();
  endtask

  // every tile and the entry of region (0, 0) on die 0, near at zmax
  task automatic near_corner(int zmax);
    for (int t = 0; t < 16; t++) link_queue[0].push_back(tile_message(t % 4, t / 4, 15'd0, 15'(zmax)));
    link_queue[0].push_back(region_message(0, 0, 15'd0, 15'(zmax)));
  endtask

  // window chunks on single tiles and on the whole region, and a region chunk reaching into die 1's region (1, 0)
  task automatic corner_chunks(bit [7:0] clear_number, int z);
    bit [119:0] chunk;
    int tile;
    tile = random.range(0, 15);
    for (int i = 0; i < 3; i++) begin
      case (i)
        0: chunk = chunk_at(32 * (tile % 4) + 2, 32 * (tile % 4) + 29, 32 * (tile / 4) + 2, 32 * (tile / 4) + 29, z);
        1: chunk = chunk_at(0, 127, 0, 127, z);
        default: chunk = chunk_at(random.range(0, 60), 128 + random.range(0, 127), 0, random.range(64, 127), z);
      endcase
      chunk[68:61] = clear_number;
      chunk_queue.push_back(chunk);
    end
  endtask

  // Die 0 holds near bounds in region (0, 0), with forward depths. A chunk of a frame whose clear die 0 has not
  // applied must keep die 0, whether that clear is held on the link or waits in the fifo behind a sweep, and so
  // must a chunk of the frame before once the clear is applied. The front end's count starts near the wrap, so
  // the numbers go from 255 to 0 on the way.
  task automatic new_frame_case();
    note("chunks of a frame whose clear die 0 has not applied, with the clear number wrapping");
    issued_clear_number = 8'd253;
    send_clears();
    wait_cycles(SWEEP_WORDS + 60);
    near_corner(100);
    settle_links();
    for (int i = 0; i < 4; i++) corner_chunks(8'd254, 5000);
    wait_chunks();

    note("clear 255 issued, die 0's clear held on its link");
    send_clears(4'b1110);
    settle_links();
    for (int i = 0; i < 8; i++) begin
      corner_chunks(8'd255, 5000);
      wait_cycles(6);
    end
    wait_chunks();

    // two frames ahead of die 0's applied number, as in the message model's trace
    note("clear 0 issued, die 0's clears of 255 and 0 both held on its link");
    send_clears(4'b1110);
    settle_links();
    for (int i = 0; i < 8; i++) begin
      corner_chunks(8'd0, 5000);
      corner_chunks(8'd255, 5000);
      wait_cycles(6);
    end
    wait_chunks();

    note("clear 0 waits in die 0's fifo behind the sweep of clear 255");
    sources[0].clear_number = 8'd255;
    link_queue[0].push_back(sources[0].clear());
    near_corner(100);
    sources[0].clear_number = 8'd0;
    link_queue[0].push_back(sources[0].clear());
    while (link_queue[0].size() > 0 || link_valid[0]) wait_cycles(1);
    wait_cycles(LINK_APPLY_CYCLES);
    for (int i = 0; i < 12; i++) begin
      corner_chunks(8'd0, 5000);
      corner_chunks(8'd255, 5000);
      wait_cycles(4);
    end
    wait_chunks();

    note("clear 0 applied and swept");
    wait_cycles(2 * SWEEP_WORDS + 60);
    near_corner(100);
    settle_links();
    for (int i = 0; i < 4; i++) begin
      corner_chunks(8'd0, 5000);
      corner_chunks(8'd255, 5000);
    end
    wait_chunks();
  endtask

  // capture-like operation, every flop on scan_clk and resets straight from the ports

  task automatic scan_configure(config_t cfg);
    bit [31:0] status;
    config_t current;
    current = registers.configuration();
    if (cfg.block_shift != current.block_shift || cfg.die_map != current.die_map || !current.checker_written) begin
      write_register(ADDR_CHECKER, {16'b0, cfg.die_map, 6'b0, cfg.block_shift});
    end
    if (cfg.filter_enable != current.filter_enable || cfg.reverse_z != current.reverse_z) begin
      write_register(ADDR_CTRL, {30'b0, cfg.reverse_z, cfg.filter_enable});
    end
    for (int i = 0; i < 50; i++) begin
      read_register(ADDR_STATUS, status);
      if (!status[8]) break;
    end
    if (status[8]) fail("apply_pending never cleared");
    exact.set_config(cfg);
    for (int d = 0; d < 4; d++) sources[d].set_config(cfg);
    send_clears();
    scan_store_valid(4'hf);
  endtask

  task automatic scan_store_valid(bit [3:0] dies);
    bit [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_register(ADDR_STATUS, status);
      if ((status[3:0] & dies) == dies) return;
    end
    fail($sformatf("store valid never set, STATUS %08h", status));
  endtask

  task automatic scan_drain();
    for (int i = 0; i < 4000; i++) begin
      if (chunk_queue.size() == 0 && !chunk_in_valid && scan_expects.size() == 0) break;
      wait_cycles(1);
    end
    wait_cycles(2 * SCAN_LATENCY_CYCLES);
    if (scan_expects.size() != 0) fail($sformatf("%0d routed chunks never left", scan_expects.size()));
  endtask

  task automatic expect_counters();
    for (int d = 0; d < 4; d++) begin
      expect_register(ADDR_COUNTERS + 12'(8 * d), exact.kept[d]);
      expect_register(ADDR_COUNTERS + 12'(8 * d + 4), exact.dropped[d]);
    end
  endtask

  // a block of four filled regions with its first region owned by the die
  task automatic scan_block(int die, output int rx, output int ry);
    config_t cfg;
    int index;
    cfg = configs.current();
    index = random.range(0, 127);
    rx = sources[die].owned_x[index];
    ry = sources[die].owned_y[index];
    for (int y = ry; y <= ry + 1 && y < 16; y++) begin
      for (int x = rx; x <= rx + 1 && x < 32; x++) fill_region(owner(cfg, x, y), x, y);
    end
  endtask

  task automatic test_scan();
    config_t cfg;
    int rx [12];
    int ry [12];
    longint granted;
    watchdog_ns = 90000.0;
    expect_register(ADDR_CTRL, 0);
    expect_register(ADDR_CHECKER, 32'h0000_e400);
    expect_register(ADDR_ERROR, 0);

    for (int pass = 0; pass < 2; pass++) begin
      cfg = random_config(1, pass);
      note($sformatf("reverse_z %0d, block_shift %0d, die_map %02h", cfg.reverse_z, cfg.block_shift, cfg.die_map));
      scan_configure(cfg);
      write_register(ADDR_COUNTER_CLEAR, 32'h1);
      exact.clear_counters();

      note("updates on both edges, then window and region tests on every die");
      for (int d = 0; d < 4; d++) begin
        for (int i = 0; i < 3; i++) scan_block(d, rx[3 * d + i], ry[3 * d + i]);
        link_queue[d].push_back({KIND_RESERVED, 46'(random.next())});
      end
      settle_links();
      for (int i = 0; i < 12; i++) die_cases(rx[i], ry[i]);
      for (int i = 0; i < 40; i++) chunk_queue.push_back(random_chunk());
      scan_drain();
      expect_counters();
      expect_register(ADDR_ERROR, 32'h0f);
      write_register(ADDR_ERROR, 32'h0f);
      expect_register(ADDR_ERROR, 0);
    end

    note("queued chunks wait for credits");
    router_hold = 1;
    scan_timed = 0;
    for (int i = 0; i < 80; i++) chunk_queue.push_back(near_chunk());
    wait_cycles(200);
    if (router_granted != 0) fail($sformatf("%0d credits unused with chunks queued", router_granted));
    granted = chunks_out;
    router_hold = 0;
    scan_drain();
    if (chunks_out - granted < 40) fail("queued chunks never left");
    scan_timed = 1;
    expect_counters();

    note("core and link resets straight from the ports");
    assert_core_reset(CORE_RESET_CYCLES);
    wait_up();
    exact.clear_counters();
    for (int d = 0; d < 4; d++) exact.stores[d].reset();
    assert_link_reset(1, LINK_RESET_CYCLES);
    exact.stores[1].invalidate();
    expect_counters();
    send_clears();
    scan_store_valid(4'hf);
    for (int d = 0; d < 4; d++) scan_block(d, rx[d], ry[d]);
    settle_links();
    for (int d = 0; d < 4; d++) die_cases(rx[d], ry[d]);
    scan_drain();
    expect_counters();

    note("shift and capture windows with scan_en driven as the tester drives it");
    scan_enable_windows();
    if (scan_enable_probed && scan_enable_changes < 8) begin
      fail($sformatf("the scan enable ports saw %0d changes of scan_en", scan_enable_changes));
    end
    if (!scan_enable_probed) note("the partitions' scan enable ports are not observed in this build");
    $display("chunks in %0d out %0d dropped %0d, removals %0d, link messages %0d %0d %0d %0d", chunks_accepted,
             chunks_out, chunks_dropped, verdicts_removed, trackers[0].accepted, trackers[1].accepted,
             trackers[2].accepted, trackers[3].accepted);
    print_verdict();
  endtask

  // Windows of scan_en high and low, a one-cycle capture among them. scan_en changes after a rising edge of
  // scan_clk, within 40% of the period. A netlist shifts its chains here, so the monitors stop first and the run
  // checks no state afterwards.
  task automatic scan_enable_windows();
    int lengths [10];
    lengths = '{4, 1, 6, 2, 1, 3, 9, 1, 2, 5};
    started = 0;
    foreach (lengths[w]) begin
      @(posedge scan_clk);
      scan_en <= #(SCAN_PERIOD * random.range(4, 40) / 100.0) (w % 2 == 0);
      repeat (lengths[w] - 1) @(posedge scan_clk);
    end
    repeat (4) @(posedge scan_clk);
  endtask

  function automatic void print_verdict();
    failures += probe_failures;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", failures);
    $finish;
  endfunction


  initial begin
    bit [63:0] seed64;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("report_limit=%d", report_limit));
    verbose = $test$plusargs("verbose");
    seed64 = 64'(seed) * 64'h2545_f491_4f6c_dd1d + 64'h1234_5678;
    random = new(seed64);
    configs = new();
    registers = new();
    exact = new();
    for (int d = 0; d < 4; d++) begin
      trackers[d] = new(d);
      sources[d] = new(d, seed64 + 64'(d + 1) * 64'h9e37_79b9);
      link_rst_n[d] = 0;
      link_valid[d] = 0;
      link_data[d] = 0;
      link_traffic[d] = 0;
      link_valid_percent[d] = 100;
      link_offered[d] = 0;
      link_stalls[d] = 0;
      link_reset_age[d] = 0;
      link_edges[d] = 0;
    end
    for (int b = 0; b < 5; b++) begin
      error_clear_lb[b] = 0;
      error_clear_ub[b] = 0;
    end
    if (test_name == "scan") router_buffers = 32;
    if (test_name == "resets") begin
      router_buffers = 32;
      router_drain_percent = 60;
    end
    started = 1;
    $display("test %s seed %0d core period %0.4f ns", test_name, seed, period_ns);
    power_up();
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "footprints": test_footprints();
      "clears": test_clears();
      "resets": test_resets();
      "config": test_config();
      "link_errors": test_link_errors();
      "credits": test_credits();
      "counterexamples": test_counterexamples();
      "scan": test_scan();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
