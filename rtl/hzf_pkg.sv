package hzf_pkg;

  // depths
  localparam int DEPTH_BITS = 15;
  localparam logic [14:0] DEPTH_FAR_FORWARD = 15'h7fff;
  localparam logic [14:0] DEPTH_FAR_REVERSE = 15'h0000;
  localparam int REGION_BOUND_BITS = 12;

  // screen in tiles and regions
  localparam int TILE_X_BITS = 7;
  localparam int TILE_Y_BITS = 6;
  localparam int REGION_X_BITS = 5;
  localparam int REGION_Y_BITS = 4;
  localparam int SLOT_BITS = 7;
  localparam int DIES = 4;

  // window of 4 x 4 tiles, read as one word from each of 8 macros
  localparam int WINDOW_COLUMNS = 4;
  localparam int WINDOW_ROWS = 4;
  localparam int WINDOW_LANES = WINDOW_COLUMNS * WINDOW_ROWS;
  localparam int TILE_MACROS = 8;

  // chunk fields
  localparam int CHUNK_BITS = 120;
  localparam int CHUNK_X_MIN_LSB = 0;
  localparam int CHUNK_X_MAX_LSB = 12;
  localparam int CHUNK_Y_MIN_LSB = 24;
  localparam int CHUNK_Y_MAX_LSB = 35;
  localparam int CHUNK_Z_NEAR_LSB = 46;
  localparam int CHUNK_CLEAR_NUMBER_LSB = 61;
  localparam int CLEAR_NUMBER_BITS = 8;
  localparam int CHUNK_TAG_LSB = 69;
  localparam int ROUTED_BITS = 128;
  localparam int ROUTED_MASK_LSB = 120;
  localparam int ROUTED_REMOVED_LSB = 124;

  // link messages
  localparam int LINK_BITS = 48;
  localparam logic [1:0] LINK_KIND_TILE = 2'b00;
  localparam logic [1:0] LINK_KIND_REGION = 2'b01;
  localparam logic [1:0] LINK_KIND_CLEAR = 2'b10;
  localparam logic [1:0] LINK_KIND_RESERVED = 2'b11;

  // partition request to verdict, in core cycles, port to port
  localparam int PART_LATENCY = 6;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_CHECKER = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00c;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h010;
  localparam logic [11:0] ADDR_COUNTERS = 12'h020;
  localparam logic [7:0] DIE_MAP_DEFAULT = 8'he4;

  // output queue
  localparam int QUEUE_DEPTH = 128;
  localparam int CREDIT_BITS = 8;

endpackage
