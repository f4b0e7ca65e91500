`timescale 1ns / 1ps

module grade_lockstep_tb;
  import hzf_pkg::*;

  localparam longint CYCLES = 200000;
  localparam int REPORT_LIMIT = 20;
  localparam int MIN_CASES = 50;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always #0.4 clk = ~clk;

  // intake inputs
  logic                   chunk_in_valid = 1'b0;
  logic [CHUNK_BITS-1:0]  chunk_in_data = '0;
  logic                   filter_enable = 1'b0;
  logic [DIES-1:0]        die_bypass = '0;
  logic                   register_reverse_z = 1'b0;
  logic [1:0]             register_block_shift = '0;
  logic [7:0]             register_die_map = 8'he4;
  logic                   register_checker_written = 1'b0;
  logic                   downstream_busy = 1'b0;
  logic [1:0]             intake_release_count = '0;

  // output inputs
  logic                   descriptor_valid = 1'b0;
  logic [DIES-1:0]        descriptor_mask = '0;
  logic [CHUNK_BITS-1:0]  descriptor_chunk = '0;
  logic [DIES-1:0]        hidden = '0;
  logic                   route_out_credit = 1'b0;

  // intake outputs, release then grade
  typedef struct packed {
    logic                         chunk_in_ready;
    logic                         apply_pending;
    logic                         applied_reverse_z;
    logic [1:0]                   applied_block_shift;
    logic [7:0]                   applied_die_map;
    logic                         applied_checker_written;
    logic                         invalidate;
    logic [DIES-1:0]              request_valid;
    logic                         request_window;
    logic [TILE_X_BITS-1:0]       request_tile_x_min;
    logic [TILE_X_BITS-1:0]       request_tile_x_max;
    logic [TILE_Y_BITS-1:0]       request_tile_y_min;
    logic [TILE_Y_BITS-1:0]       request_tile_y_max;
    logic [DEPTH_BITS-1:0]        request_z_near;
    logic [CLEAR_NUMBER_BITS-1:0] request_clear_number;
    logic                         descriptor_valid;
    logic [DIES-1:0]              descriptor_mask;
    logic [CHUNK_BITS-1:0]        descriptor_chunk;
  } intake_ports_t;

  typedef struct packed {
    logic                   route_out_valid;
    logic [ROUTED_BITS-1:0] route_out_data;
    logic                   route_out_up;
    logic                   gather_valid;
    logic [1:0]             release_count;
    logic [DIES-1:0]        kept_increment;
    logic [DIES-1:0]        dropped_increment;
    logic                   credit_overflow;
  } output_ports_t;

  intake_ports_t intake_release_out;
  intake_ports_t intake_grade_out;
  output_ports_t output_release_out;
  output_ports_t output_grade_out;

  intake_release u_intake_release (
    .clk(clk),
    .reset_n(reset_n),
    .chunk_in_valid(chunk_in_valid),
    .chunk_in_ready(intake_release_out.chunk_in_ready),
    .chunk_in_data(chunk_in_data),
    .filter_enable(filter_enable),
    .die_bypass(die_bypass),
    .register_reverse_z(register_reverse_z),
    .register_block_shift(register_block_shift),
    .register_die_map(register_die_map),
    .register_checker_written(register_checker_written),
    .apply_pending(intake_release_out.apply_pending),
    .applied_reverse_z(intake_release_out.applied_reverse_z),
    .applied_block_shift(intake_release_out.applied_block_shift),
    .applied_die_map(intake_release_out.applied_die_map),
    .applied_checker_written(intake_release_out.applied_checker_written),
    .invalidate(intake_release_out.invalidate),
    .downstream_busy(downstream_busy),
    .release_count(intake_release_count),
    .request_valid(intake_release_out.request_valid),
    .request_window(intake_release_out.request_window),
    .request_tile_x_min(intake_release_out.request_tile_x_min),
    .request_tile_x_max(intake_release_out.request_tile_x_max),
    .request_tile_y_min(intake_release_out.request_tile_y_min),
    .request_tile_y_max(intake_release_out.request_tile_y_max),
    .request_z_near(intake_release_out.request_z_near),
    .request_clear_number(intake_release_out.request_clear_number),
    .descriptor_valid(intake_release_out.descriptor_valid),
    .descriptor_mask(intake_release_out.descriptor_mask),
    .descriptor_chunk(intake_release_out.descriptor_chunk)
  );

  intake_grade u_intake_grade (
    .clk(clk),
    .reset_n(reset_n),
    .chunk_in_valid(chunk_in_valid),
    .chunk_in_ready(intake_grade_out.chunk_in_ready),
    .chunk_in_data(chunk_in_data),
    .filter_enable(filter_enable),
    .die_bypass(die_bypass),
    .register_reverse_z(register_reverse_z),
    .register_block_shift(register_block_shift),
    .register_die_map(register_die_map),
    .register_checker_written(register_checker_written),
    .apply_pending(intake_grade_out.apply_pending),
    .applied_reverse_z(intake_grade_out.applied_reverse_z),
    .applied_block_shift(intake_grade_out.applied_block_shift),
    .applied_die_map(intake_grade_out.applied_die_map),
    .applied_checker_written(intake_grade_out.applied_checker_written),
    .invalidate(intake_grade_out.invalidate),
    .downstream_busy(downstream_busy),
    .release_count(intake_release_count),
    .request_valid(intake_grade_out.request_valid),
    .request_window(intake_grade_out.request_window),
    .request_tile_x_min(intake_grade_out.request_tile_x_min),
    .request_tile_x_max(intake_grade_out.request_tile_x_max),
    .request_tile_y_min(intake_grade_out.request_tile_y_min),
    .request_tile_y_max(intake_grade_out.request_tile_y_max),
    .request_z_near(intake_grade_out.request_z_near),
    .request_clear_number(intake_grade_out.request_clear_number),
    .descriptor_valid(intake_grade_out.descriptor_valid),
    .descriptor_mask(intake_grade_out.descriptor_mask),
    .descriptor_chunk(intake_grade_out.descriptor_chunk)
  );

  output_release u_output_release (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .descriptor_valid(descriptor_valid),
    .descriptor_mask(descriptor_mask),
    .descriptor_chunk(descriptor_chunk),
    .hidden(hidden),
    .route_out_valid(output_release_out.route_out_valid),
    .route_out_data(output_release_out.route_out_data),
    .route_out_credit(route_out_credit),
    .route_out_up(output_release_out.route_out_up),
    .gather_valid(output_release_out.gather_valid),
    .release_count(output_release_out.release_count),
    .kept_increment(output_release_out.kept_increment),
    .dropped_increment(output_release_out.dropped_increment),
    .credit_overflow(output_release_out.credit_overflow)
  );

  output_grade u_output_grade (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .descriptor_valid(descriptor_valid),
    .descriptor_mask(descriptor_mask),
    .descriptor_chunk(descriptor_chunk),
    .hidden(hidden),
    .route_out_valid(output_grade_out.route_out_valid),
    .route_out_data(output_grade_out.route_out_data),
    .route_out_credit(route_out_credit),
    .route_out_up(output_grade_out.route_out_up),
    .gather_valid(output_grade_out.gather_valid),
    .release_count(output_grade_out.release_count),
    .kept_increment(output_grade_out.kept_increment),
    .dropped_increment(output_grade_out.dropped_increment),
    .credit_overflow(output_grade_out.credit_overflow)
  );

  task automatic difference(string what, logic [255:0] release_value, logic [255:0] grade_value);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("cycle %0d: %s release %0h grade %0h", cycle, what, release_value, grade_value);
    end
  endtask

  // ports and the restructured registers, compared half a cycle after each edge
  task automatic compare();
    if (intake_release_out !== intake_grade_out) difference("intake ports", intake_release_out, intake_grade_out);
    if (output_release_out !== output_grade_out) difference("output ports", output_release_out, output_grade_out);
    if (u_intake_release.occupancy !== u_intake_grade.occupancy) begin
      difference("intake occupancy", u_intake_release.occupancy, u_intake_grade.occupancy);
    end
    if (u_output_release.queue_count !== u_output_grade.queue_count) begin
      difference("queue_count", u_output_release.queue_count, u_output_grade.queue_count);
    end
    if (u_output_release.write_pointer !== u_output_grade.write_pointer) begin
      difference("write_pointer", u_output_release.write_pointer, u_output_grade.write_pointer);
    end
    if (u_output_release.read_pointer !== u_output_grade.read_pointer) begin
      difference("read_pointer", u_output_release.read_pointer, u_output_grade.read_pointer);
    end
    if (u_output_release.credit !== u_output_grade.credit) begin
      difference("credit", u_output_release.credit, u_output_grade.credit);
    end
    if (u_output_grade.credit_held !== (u_output_grade.credit != '0)) begin
      difference("credit_held against credit != 0", u_output_grade.credit != '0, u_output_grade.credit_held);
    end
  endtask

  // cases of the restructured logic, counted on the grade's registers
  int occupancy_cases [2][3];
  int queue_cases [4];
  int credit_cases [4];
  int last_credit_taken = 0;
  int overflows = 0;

  always @(posedge clk) begin
    if (reset_n) begin
      if (intake_release_count <= 2'd2) occupancy_cases[u_intake_grade.accept][intake_release_count]++;
      queue_cases[{u_output_grade.queue_write, u_output_grade.queue_read}]++;
      credit_cases[{u_output_grade.credit_added, u_output_grade.credit_taken}]++;
      if (u_output_grade.credit_taken && u_output_grade.credit_one && !u_output_grade.credit_added) last_credit_taken++;
      if (u_output_grade.credit_overflow) overflows++;
    end
  end

  // Traffic changes every 400 cycles: chunk and credit rates, ready pressure and the share of empty masks.
  int chunk_percent = 80;
  int credit_percent = 50;
  int busy_percent = 10;
  int empty_percent = 20;
  int release_percent = 60;

  task automatic drive();
    if (cycle % 400 == 0) begin
      chunk_percent = $urandom_range(100);
      credit_percent = $urandom_range(3) == 0 ? 0 : ($urandom_range(3) == 0 ? 100 : $urandom_range(100));
      busy_percent = $urandom_range(40);
      empty_percent = $urandom_range(60);
      release_percent = $urandom_range(100);
    end

    reset_n = cycle >= 4 && $urandom_range(20000) != 0;

    chunk_in_valid = $urandom_range(99) < chunk_percent;
    chunk_in_data = {$urandom, $urandom, $urandom, $urandom};
    downstream_busy = $urandom_range(99) < busy_percent;
    intake_release_count = $urandom_range(99) < release_percent ? 2'($urandom_range(1, 2)) : 2'd0;
    if ($urandom_range(999) == 0) begin
      filter_enable = $urandom;
      die_bypass = $urandom;
      register_reverse_z = $urandom;
      register_block_shift = $urandom;
      register_die_map = $urandom;
      register_checker_written = $urandom;
    end

    // The output queue holds 128 chunks, which the intake's occupancy guards in the design.
    descriptor_valid = $urandom_range(99) < chunk_percent && u_output_release.queue_count < 8'd120;
    descriptor_mask = $urandom_range(99) < empty_percent ? '0 : DIES'($urandom);
    descriptor_chunk = {$urandom, $urandom, $urandom, $urandom};
    hidden = DIES'($urandom);
    route_out_credit = $urandom_range(99) < credit_percent;
  endtask

  initial begin
    bit missing;
    @(negedge clk);
    while (cycle < CYCLES) begin
      drive();
      @(negedge clk);
      cycle++;
      compare();
    end

    missing = 1'b0;
    for (int accept = 0; accept < 2; accept++) begin
      for (int count = 0; count < 3; count++) begin
        if (occupancy_cases[accept][count] < MIN_CASES) begin
          $display("FAIL occupancy case accept %0d release %0d seen %0d times", accept, count,
                   occupancy_cases[accept][count]);
          missing = 1'b1;
        end
      end
    end
    for (int index = 0; index < 4; index++) begin
      if (queue_cases[index] < MIN_CASES || credit_cases[index] < MIN_CASES) begin
        $display("FAIL queue case %0d seen %0d times, credit case %0d seen %0d times", index, queue_cases[index],
                 index, credit_cases[index]);
        missing = 1'b1;
      end
    end
    if (last_credit_taken < MIN_CASES || overflows < MIN_CASES) begin
      $display("FAIL last credit taken %0d times, overflow %0d times", last_credit_taken, overflows);
      missing = 1'b1;
    end
    if (missing) errors++;

    $display("cycles %0d, occupancy cases %0d %0d %0d / %0d %0d %0d, queue cases %0d %0d %0d %0d, credit cases %0d %0d %0d %0d, last credit taken %0d, overflows %0d",
             cycle, occupancy_cases[0][0], occupancy_cases[0][1], occupancy_cases[0][2], occupancy_cases[1][0],
             occupancy_cases[1][1], occupancy_cases[1][2], queue_cases[0], queue_cases[1], queue_cases[2],
             queue_cases[3], credit_cases[0], credit_cases[1], credit_cases[2], credit_cases[3], last_credit_taken,
             overflows);
    if (errors == 0) begin
      $display("GRADE LOCKSTEP PASS");
    end else begin
      $error("%0d differences", errors);
      $display("GRADE LOCKSTEP FAIL");
    end
    $finish;
  end

endmodule
