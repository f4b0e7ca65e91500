`timescale 1ns / 1ps

module counter_wrap_tb;
  import hzf_pkg::*;

  localparam int COUNTERS = 2 * DIES;
  localparam int VERSIONS = 3;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic clear = 1'b0;
  logic [COUNTERS-1:0] increment = '0;

  logic [COUNTERS-1:0][31:0] release_counts;
  logic [COUNTERS-1:0][31:0] grade_counts;
  logic [COUNTERS-1:0][31:0] lookahead_counts;

  logic [31:0] expected [COUNTERS];
  int wraps [COUNTERS];
  int wrap_reads = 0;
  int clears_after_wrap = 0;
  int clears_at_wrap = 0;
  int clears_with_increment = 0;
  int errors = 0;
  longint cycle = 0;
  bit wrapped_last_edge = 1'b0;

  always #0.4 clk = ~clk;

  // the same inputs into every version
  counters_release u_release (
    .clk(clk),
    .reset_n(reset_n),
    .clear(clear),
    .kept_increment(increment[DIES-1:0]),
    .dropped_increment(increment[COUNTERS-1:DIES]),
    .kept_count(release_counts[DIES-1:0]),
    .dropped_count(release_counts[COUNTERS-1:DIES])
  );

  counters_grade u_grade (
    .clk(clk),
    .reset_n(reset_n),
    .clear(clear),
    .kept_increment(increment[DIES-1:0]),
    .dropped_increment(increment[COUNTERS-1:DIES]),
    .kept_count(grade_counts[DIES-1:0]),
    .dropped_count(grade_counts[COUNTERS-1:DIES])
  );

  counters_lookahead u_lookahead (
    .clk(clk),
    .reset_n(reset_n),
    .clear(clear),
    .kept_increment(increment[DIES-1:0]),
    .dropped_increment(increment[COUNTERS-1:DIES]),
    .kept_count(lookahead_counts[DIES-1:0]),
    .dropped_count(lookahead_counts[COUNTERS-1:DIES])
  );

  function automatic string counter_name(int index);
    return index < DIES ? $sformatf("kept[%0d]", index) : $sformatf("dropped[%0d]", index - DIES);
  endfunction

  function automatic string version_name(int version);
    case (version)
      0: return "release";
      1: return "grade";
      default: return "lookahead";
    endcase
  endfunction

  function automatic logic [31:0] count_of(int version, int index);
    case (version)
      0: return release_counts[index];
      1: return grade_counts[index];
      default: return lookahead_counts[index];
    endcase
  endfunction

  // every count of every version against the expected count
  task automatic compare();
    logic [31:0] count;
    for (int version = 0; version < VERSIONS; version++) begin
      for (int index = 0; index < COUNTERS; index++) begin
        count = count_of(version, index);
        if (count !== expected[index]) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("cycle %0d: %s %s reads %08h, expected %08h", cycle, version_name(version), counter_name(index),
                     count, expected[index]);
          end
        end
      end
    end
  endtask

  // one clock edge with these inputs, then a read of every count half a cycle later
  task automatic step(logic [COUNTERS-1:0] increments, logic clear_now, logic reset_now = 1'b0);
    bit wrapped;
    increment = increments;
    clear = clear_now;
    reset_n = ~reset_now;
    if (reset_now || clear_now) begin
      if (wrapped_last_edge && clear_now) clears_after_wrap++;
      if (clear_now && increments != '0) clears_with_increment++;
    end
    wrapped = 1'b0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (reset_now || clear_now) begin
        if (clear_now && increments[index] && expected[index][15:0] == 16'hffff) clears_at_wrap++;
        expected[index] = '0;
      end else if (increments[index]) begin
        if (expected[index][15:0] == 16'hffff) begin
          wraps[index]++;
          wrapped = 1'b1;
        end
        expected[index] = expected[index] + 32'd1;
      end
    end
    @(negedge clk);
    cycle++;
    compare();
    if (wrapped) wrap_reads++;
    wrapped_last_edge = wrapped;
  endtask

  // increments on a random share of cycles for each counter, until every counter has wrapped once more
  task automatic count_until_wrapped(int idle_percent);
    int target [COUNTERS];
    bit done;
    logic [COUNTERS-1:0] increments;
    for (int index = 0; index < COUNTERS; index++) target[index] = wraps[index] + 1;
    do begin
      for (int index = 0; index < COUNTERS; index++) begin
        increments[index] = wraps[index] >= target[index] || $urandom_range(99) >= idle_percent;
      end
      step(increments, 1'b0);
      done = 1'b1;
      for (int index = 0; index < COUNTERS; index++) if (wraps[index] < target[index]) done = 1'b0;
    end while (!done);
  endtask

  // every counter from zero to a low half of all ones
  task automatic count_to_full();
    for (int i = 0; i < 65535; i++) step('1, 1'b0);
    for (int index = 0; index < COUNTERS; index++) begin
      if (expected[index] != 32'h0000ffff) begin
        $display("FAIL %s did not reach 0000ffff", counter_name(index));
        errors++;
      end
    end
  endtask

  // hold every count at 0000ffff for a few cycles before the wrap
  task automatic hold_full(int cycles);
    for (int i = 0; i < cycles; i++) step('0, 1'b0);
  endtask

  initial begin
    for (int index = 0; index < COUNTERS; index++) begin
      expected[index] = '0;
      wraps[index] = 0;
    end

    // reset, with increments that it must override
    @(negedge clk);
    for (int i = 0; i < 4; i++) step(COUNTERS'($urandom), 1'b0, 1'b1);

    // wraps at different edges, with idle cycles at all ones
    count_until_wrapped(12);
    count_until_wrapped(40);

    // every low half wraps at one edge and is cleared at the next, with increments in that cycle
    step('0, 1'b1);
    count_to_full();
    hold_full(3);
    step('1, 1'b0);
    step('1, 1'b1);
    for (int i = 0; i < 8; i++) step('1, 1'b0);

    // a clear at the edge of the wrap itself
    step('0, 1'b1);
    count_to_full();
    step('1, 1'b1);
    for (int i = 0; i < 8; i++) step(COUNTERS'($urandom), 1'b0);

    // a clear in the cycle after a wrap with no increment, then counting on from zero
    step('0, 1'b1);
    count_to_full();
    step('1, 1'b0);
    step('0, 1'b1);
    count_until_wrapped(25);

    // every counter through bit 22 of the high half and one count beyond
    step('0, 1'b1);
    for (int i = 0; i < 32'h0040_0001; i++) step('1, 1'b0);

    // the cases above must have happened
    for (int index = 0; index < COUNTERS; index++) begin
      if (wraps[index] < 69) begin
        $display("FAIL %s wrapped %0d times", counter_name(index), wraps[index]);
        errors++;
      end
    end
    if (clears_after_wrap < 2 || clears_at_wrap < COUNTERS || clears_with_increment < 2) begin
      $display("FAIL cases not reached: clears after a wrap %0d, at a wrap %0d, with an increment %0d",
               clears_after_wrap, clears_at_wrap, clears_with_increment);
      errors++;
    end

    $display("cycles %0d, wrap reads %0d, clears after a wrap %0d, counters cleared at a wrap %0d, clears with increments %0d",
             cycle, wrap_reads, clears_after_wrap, clears_at_wrap, clears_with_increment);
    if (errors == 0) begin
      $display("COUNTER WRAP PASS");
    end else begin
      $error("%0d differences", errors);
      $display("COUNTER WRAP FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $error("watchdog");
    $display("COUNTER WRAP FAIL");
    $finish;
  end

endmodule
