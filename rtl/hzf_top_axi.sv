module hzf_top_axi
  import hzf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  pin_reset_n,

  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [11:0]           s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  input  logic [DIES-1:0]       store_valid,
  input  logic [DIES-1:0]       sweep_busy,
  input  logic                  apply_pending,
  input  logic [DIES:0]         error_events,
  input  logic [DIES-1:0][31:0] kept_count,
  input  logic [DIES-1:0][31:0] dropped_count,

  output logic                  filter_enable,
  output logic                  reverse_z,
  output logic [1:0]            block_shift,
  output logic [7:0]            die_map,
  output logic                  checker_written,
  output logic                  counter_clear
);

  logic          write_address_full;
  logic [11:0]   write_address;
  logic          write_data_full;
  logic [4:0]    write_data_low;
  logic [7:0]    write_data_map;
  logic [1:0]    write_strobe;
  logic          write_go;
  logic          write_ctrl;
  logic          write_checker;
  logic          write_error;
  logic          write_counter_clear;
  logic [1:0]    checker_block_shift;
  logic [7:0]    checker_die_map;
  logic          checker_valid;
  logic          write_okay;
  logic [DIES:0] error_clear;
  logic [DIES:0] error_flags;

  logic          write_response;
  logic          write_refused;
  logic          read_address_full;
  logic [11:0]   read_address;
  logic          read_counter;
  logic          read_response;
  logic          read_refused;
  logic [31:0]   read_value;
  logic          read_mapped;

  function automatic logic is_permutation(input logic [7:0] map);
    logic [3:0] seen;
    seen = '0;
    for (int phase = 0; phase < 4; phase++) begin
      seen[map[2*phase +: 2]] = 1'b1;
    end
    return &seen;
  endfunction

  // one write and one read outstanding
  assign s_axi_awready = reset_n & ~write_address_full & ~write_response;
  assign s_axi_wready = reset_n & ~write_data_full & ~write_response;
  assign s_axi_arready = reset_n & ~read_address_full & ~read_response;

  // write address and data, in either order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
    end else if (write_go) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        write_address_full <= 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data_low <= s_axi_wdata[4:0];
      write_data_map <= s_axi_wdata[15:8];
      write_strobe <= s_axi_wstrb[1:0];
    end
  end

  // write decode
  assign write_go = write_address_full & write_data_full;
  assign write_ctrl = write_go & (write_address == ADDR_CTRL);
  assign write_checker = write_go & (write_address == ADDR_CHECKER);
  assign write_error = write_go & (write_address == ADDR_ERROR);
  assign write_counter_clear = write_go & (write_address == ADDR_COUNTER_CLEAR);

  assign checker_block_shift = write_strobe[0] ? write_data_low[1:0] : block_shift;
  assign checker_die_map = write_strobe[1] ? write_data_map : die_map;
  assign checker_valid = is_permutation(checker_die_map);

  assign write_okay = write_ctrl | (write_checker & checker_valid) | write_error | write_counter_clear;

  // registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filter_enable <= 1'b0;
      reverse_z <= 1'b0;
    end else if (write_ctrl && write_strobe[0]) begin
      filter_enable <= write_data_low[0];
      reverse_z <= write_data_low[1];
    end
  end

  // a refused die_map leaves both fields as they were
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_shift <= '0;
      die_map <= DIE_MAP_DEFAULT;
    end else if (write_checker && checker_valid) begin
      block_shift <= checker_block_shift;
      die_map <= checker_die_map;
    end
  end

  // set by an accepted CHECKER write that strobes either field
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checker_written <= 1'b0;
    end else if (write_checker && checker_valid && (write_strobe != 2'b00)) begin
      checker_written <= 1'b1;
    end
  end

  // sticky errors, a set wins over a clear in the same cycle
  assign error_clear = (write_error && write_strobe[0]) ? write_data_low[DIES:0] : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_events;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= write_counter_clear & write_strobe[0] & write_data_low[0];
    end
  end

  // write response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_response <= 1'b0;
      write_refused <= 1'b0;
    end else if (write_go) begin
      write_response <= 1'b1;
      write_refused <= ~write_okay;
    end else if (s_axi_bready) begin
      write_response <= 1'b0;
    end
  end

  // The register clears only once the synchronized reset arrives, so the pin masks the valid from the reset's
  // assertion on, as AXI asks of a slave in reset.
  assign s_axi_bvalid = write_response & pin_reset_n;

  // OKAY or SLVERR
  assign s_axi_bresp = {write_refused, 1'b0};

  // read address
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_address_full <= 1'b0;
    end else if (read_address_full) begin
      read_address_full <= 1'b0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      read_address_full <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_address <= s_axi_araddr;
    end
  end

  // read decode
  assign read_counter = (read_address[11:5] == ADDR_COUNTERS[11:5]) & (read_address[1:0] == 2'b00);

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_address)
      ADDR_CTRL: read_value = {30'd0, reverse_z, filter_enable};
      ADDR_CHECKER: read_value = {16'd0, die_map, 6'd0, block_shift};
      ADDR_STATUS: read_value = {22'd0, checker_written, apply_pending, sweep_busy, store_valid};
      ADDR_ERROR: read_value = {27'd0, error_flags};
      ADDR_COUNTER_CLEAR: read_value = '0;
      default: begin
        if (read_counter) begin
          read_value = read_address[2] ? dropped_count[read_address[4:3]] : kept_count[read_address[4:3]];
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  // a read sees the registers as they were before a write at the same edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_response <= 1'b0;
      read_refused <= 1'b0;
    end else if (read_address_full) begin
      read_response <= 1'b1;
      read_refused <= ~read_mapped;
    end else if (s_axi_rready) begin
      read_response <= 1'b0;
    end
  end

  assign s_axi_rvalid = read_response & pin_reset_n;

  assign s_axi_rresp = {read_refused, 1'b0};

  always_ff @(posedge clk) begin
    if (read_address_full) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
