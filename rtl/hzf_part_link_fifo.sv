module hzf_part_link_fifo #(
  parameter int WIDTH = 48
) (
  input  logic             link_clk,
  input  logic             link_reset,
  input  logic             link_reset_next,
  input  logic             link_valid,
  output logic             link_ready,
  input  logic [WIDTH-1:0] link_data,
  input  logic             core_clk,
  input  logic             core_reset,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop
);

  logic [WIDTH-1:0] memory [16];

  logic       link_write;
  logic [4:0] write_pointer;
  logic [4:0] write_pointer_next;
  logic [4:0] write_gray;
  logic [4:0] write_gray_next;
  logic [4:0] read_gray_link;
  logic [4:0] read_pointer_link;
  logic [4:0] link_held;

  logic       core_read;
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_next;
  logic [4:0] read_gray;
  logic [4:0] read_gray_next;
  logic [4:0] write_gray_core;
  logic       empty;

  function automatic logic [4:0] gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  // link side, the top has already qualified link_valid with its registered ready
  assign link_write = link_valid & ~link_reset;
  assign write_pointer_next = write_pointer + {4'd0, link_write};
  assign write_gray_next = gray(write_pointer_next);

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_next;
    end
  end

  // look-ahead ready
  // the top registers this ready and holds every message that it takes for one edge before the write.
  // after this cycle's write, room is kept for the message that may be taken at the coming edge and for
  // one taken under this ready, and the reset is the one of the next cycle.
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_binary
    assign read_pointer_link[bit_index] = ^read_gray_link[4:bit_index];
  end

  assign link_held = write_pointer_next - read_pointer_link;
  assign link_ready = ~link_reset_next & (link_held <= 5'd14);

  always_ff @(posedge link_clk) begin
    if (link_write) begin
      memory[write_pointer[3:0]] <= link_data;
    end
  end

  hzf_sync #(
    .WIDTH(5)
  ) u_read_pointer_sync (
    .clk(link_clk),
    .clear(link_reset),
    .d(read_gray),
    .q(read_gray_link)
  );

  // core side
  assign core_read = read_pop & ~empty;
  assign read_pointer_next = read_pointer + {4'd0, core_read};
  assign read_gray_next = gray(read_pointer_next);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      empty <= 1'b1;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_gray_next;
      empty <= (read_gray_next == write_gray_core);
    end
  end

  hzf_sync #(
    .WIDTH(5)
  ) u_write_pointer_sync (
    .clk(core_clk),
    .clear(core_reset),
    .d(write_gray),
    .q(write_gray_core)
  );

  // an entry is read only after its pointer has passed the synchronizer
  assign read_valid = ~empty;
  assign read_data = memory[read_pointer[3:0]];

endmodule
