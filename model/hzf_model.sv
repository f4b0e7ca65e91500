package hzf_model_pkg;

  localparam int DIES = 4;
  localparam int TILES_PER_DIE = 2048;
  localparam int SLOTS = 128;
  localparam bit [14:0] DEPTH_FAR_FORWARD = 15'h7fff;
  localparam bit [14:0] DEPTH_FAR_REVERSE = 15'h0000;
  localparam bit [11:0] REGION_FAR_FORWARD = 12'hfff;
  localparam bit [11:0] REGION_FAR_REVERSE = 12'h000;

  localparam bit [1:0] KIND_TILE = 2'b00;
  localparam bit [1:0] KIND_REGION = 2'b01;
  localparam bit [1:0] KIND_CLEAR = 2'b10;
  localparam bit [1:0] KIND_RESERVED = 2'b11;

  // register map
  localparam bit [11:0] ADDR_CTRL = 12'h000;
  localparam bit [11:0] ADDR_CHECKER = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_ERROR = 12'h00c;
  localparam bit [11:0] ADDR_COUNTER_CLEAR = 12'h010;
  localparam bit [11:0] ADDR_COUNTERS = 12'h020;
  localparam bit [7:0] DIE_MAP_DEFAULT = 8'he4;
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  typedef enum bit [1:0] {
    TEST_NONE,
    TEST_WINDOW,
    TEST_REGION
  } test_kind_t;

  typedef struct packed {
    bit checker_written;
    bit filter_enable;
    bit reverse_z;
    bit [1:0] block_shift;
    bit [7:0] die_map;
  } config_t;

  typedef struct packed {
    bit [6:0] tile_x_min;
    bit [6:0] tile_x_max;
    bit [5:0] tile_y_min;
    bit [5:0] tile_y_max;
    bit [4:0] region_x_min;
    bit [4:0] region_x_max;
    bit [3:0] region_y_min;
    bit [3:0] region_y_max;
    bit [14:0] z_near;
    bit [7:0] clear_number;
    bit reversed;
    bit window_fit;
    bit region_fit;
  } footprint_t;

  typedef struct packed {
    bit [3:0] route_mask;
    bit [3:0] removed;
    bit [3:0] final_mask;
    bit dropped;
    test_kind_t kind;
  } result_t;

  typedef struct packed {
    bit far_plane;
    bit [14:0] zmin;
    bit [14:0] zmax;
  } bounds_t;

  // chunk fields

  function automatic bit [119:0] make_chunk(bit [11:0] x_min, bit [11:0] x_max, bit [10:0] y_min,
                                            bit [10:0] y_max, bit [14:0] z_near, bit [7:0] clear_number,
                                            bit [50:0] tag);
    return {tag, clear_number, z_near, y_max, y_min, x_max, x_min};
  endfunction

  function automatic bit [50:0] chunk_tag(bit [119:0] chunk);
    return chunk[119:69];
  endfunction

  function automatic footprint_t footprint(bit [119:0] chunk);
    footprint_t result;
    bit [11:0] x_min;
    bit [11:0] x_max;
    bit [10:0] y_min;
    bit [10:0] y_max;
    int tile_columns;
    int tile_rows;
    int regions;

    x_min = chunk[11:0];
    x_max = chunk[23:12];
    y_min = chunk[34:24];
    y_max = chunk[45:35];
    result.z_near = chunk[60:46];
    result.clear_number = chunk[68:61];
    result.tile_x_min = x_min[11:5];
    result.tile_x_max = x_max[11:5];
    result.tile_y_min = y_min[10:5];
    result.tile_y_max = y_max[10:5];
    result.region_x_min = x_min[11:7];
    result.region_x_max = x_max[11:7];
    result.region_y_min = y_min[10:7];
    result.region_y_max = y_max[10:7];
    result.reversed = (x_min > x_max) || (y_min > y_max);

    tile_columns = int'(result.tile_x_max) - int'(result.tile_x_min);
    tile_rows = int'(result.tile_y_max) - int'(result.tile_y_min & 6'h3e);
    result.window_fit = !result.reversed && tile_columns <= 3 && tile_rows <= 3;

    regions = (int'(result.region_x_max) - int'(result.region_x_min) + 1)
              * (int'(result.region_y_max) - int'(result.region_y_min) + 1);
    result.region_fit = !result.reversed && regions <= 4;
    return result;
  endfunction

  // until CHECKER has been written the filter knows no ownership and tests nothing
  function automatic test_kind_t test_kind(config_t cfg, footprint_t fp);
    if (!cfg.checker_written || !cfg.filter_enable || fp.reversed) return TEST_NONE;
    if (fp.window_fit) return TEST_WINDOW;
    if (fp.region_fit) return TEST_REGION;
    return TEST_NONE;
  endfunction

  // ownership

  function automatic bit [1:0] phase(config_t cfg, int region_x, int region_y);
    return 2'((region_x >> cfg.block_shift) & 1) + 2'(2 * ((region_y >> cfg.block_shift) & 1));
  endfunction

  function automatic bit [1:0] owner(config_t cfg, int region_x, int region_y);
    bit [1:0] p;
    p = phase(cfg, region_x, region_y);
    return cfg.die_map[2*p +: 2];
  endfunction

  function automatic int remove_bit(int value, int k);
    return ((value >> (k + 1)) << k) | (value & ((1 << k) - 1));
  endfunction

  function automatic bit [6:0] slot(config_t cfg, int region_x, int region_y);
    bit [3:0] x;
    bit [2:0] y;
    x = 4'(remove_bit(region_x, cfg.block_shift));
    y = 3'(remove_bit(region_y, cfg.block_shift));
    return {x, y};
  endfunction

  function automatic bit [3:0] route_mask(config_t cfg, footprint_t fp);
    bit [3:0] mask;
    bit x_phases[2];
    bit y_phases[2];
    if (fp.reversed || !cfg.checker_written) return 4'hf;
    x_phases = '{0, 0};
    y_phases = '{0, 0};
    if ((fp.region_x_min >> cfg.block_shift) != (fp.region_x_max >> cfg.block_shift)) begin
      x_phases = '{1, 1};
    end else begin
      x_phases[(fp.region_x_min >> cfg.block_shift) & 1] = 1;
    end
    if ((fp.region_y_min >> cfg.block_shift) != (fp.region_y_max >> cfg.block_shift)) begin
      y_phases = '{1, 1};
    end else begin
      y_phases[(fp.region_y_min >> cfg.block_shift) & 1] = 1;
    end
    mask = 0;
    for (int py = 0; py < 2; py++) begin
      for (int px = 0; px < 2; px++) begin
        if (x_phases[px] && y_phases[py]) mask[cfg.die_map[2*(px+2*py) +: 2]] = 1;
      end
    end
    return mask;
  endfunction

  function automatic bit is_permutation(bit [7:0] die_map);
    bit [3:0] seen;
    seen = 0;
    for (int p = 0; p < 4; p++) seen[die_map[2*p +: 2]] = 1;
    return seen == 4'hf;
  endfunction

  // fields that take effect through the apply sequence
  function automatic bit applies(config_t previous, config_t next);
    return next.reverse_z != previous.reverse_z || next.block_shift != previous.block_shift
           || next.die_map != previous.die_map || next.checker_written != previous.checker_written;
  endfunction

  // tile store address: word = slot, macro = tx mod 4 + 4 * ((ty >> 1) mod 2), half = ty mod 2
  function automatic int tile_index(config_t cfg, int tile_x, int tile_y);
    int macro;
    macro = (tile_x % 4) + 4 * ((tile_y >> 1) % 2);
    return 16 * int'(slot(cfg, tile_x >> 2, tile_y >> 2)) + 2 * macro + (tile_y % 2);
  endfunction

  // depth compares

  function automatic bit tile_hides(bit reverse_z, bit [14:0] z_near, bounds_t bounds);
    if (bounds.far_plane) return 0;
    if (reverse_z) return z_near < bounds.zmin;
    return z_near > bounds.zmax;
  endfunction

  function automatic bit [11:0] region_entry(bit reverse_z, bit [14:0] zmin, bit [14:0] zmax);
    return reverse_z ? zmin[14:3] : zmax[14:3];
  endfunction

  function automatic bit [11:0] region_far(bit reverse_z);
    return reverse_z ? REGION_FAR_REVERSE : REGION_FAR_FORWARD;
  endfunction

  function automatic bit region_hides(bit reverse_z, bit [14:0] z_near, bit [11:0] entry);
    if (reverse_z) return z_near[14:3] < entry;
    return z_near[14:3] > entry;
  endfunction

  // link messages

  function automatic bit [47:0] tile_message(int tile_x, int tile_y, bit [14:0] zmin, bit [14:0] zmax);
    return {KIND_TILE, 7'(tile_x), 6'(tile_y), 3'b000, zmin, zmax};
  endfunction

  function automatic bit [47:0] region_message(int region_x, int region_y, bit [14:0] zmin, bit [14:0] zmax);
    return {KIND_REGION, 5'(region_x), 4'(region_y), 7'b0, zmin, zmax};
  endfunction

  function automatic bit [47:0] clear_message(bit [7:0] clear_number);
    return {KIND_CLEAR, 38'b0, clear_number};
  endfunction

  class die_store;
    bit [1:0] epoch;
    bit [7:0] clear_number;
    bit store_valid;
    bit [1:0] word_epoch[TILES_PER_DIE];
    bit [14:0] word_zmin[TILES_PER_DIE];
    bit [14:0] word_zmax[TILES_PER_DIE];
    bit [11:0] region[SLOTS];

    function new();
      epoch = 0;
      clear_number = 0;
      store_valid = 0;
      for (int i = 0; i < TILES_PER_DIE; i++) begin
        word_epoch[i] = 2'd3;
        word_zmin[i] = 0;
        word_zmax[i] = 0;
      end
      for (int i = 0; i < SLOTS; i++) region[i] = 0;
    endfunction

    // core reset keeps the macros but not the epoch or the clear number
    function void reset();
      epoch = 0;
      clear_number = 0;
      store_valid = 0;
    endfunction

    function void invalidate();
      store_valid = 0;
    endfunction

    // sweep done at once at transaction level
    function void clear(bit reverse_z, bit [7:0] number);
      epoch = epoch + 1;
      clear_number = number;
      for (int i = 0; i < TILES_PER_DIE; i++) begin
        word_epoch[i] = epoch;
        word_zmin[i] = DEPTH_FAR_REVERSE;
        word_zmax[i] = DEPTH_FAR_FORWARD;
      end
      for (int i = 0; i < SLOTS; i++) region[i] = region_far(reverse_z);
      store_valid = 1;
    endfunction

    // returns 1 when the message is dropped
    function bit apply(config_t cfg, int die, bit [47:0] message);
      int x;
      int y;
      case (message[47:46])
        KIND_TILE: begin
          x = message[45:39];
          y = message[38:33];
          if (owner(cfg, x >> 2, y >> 2) != die) return 1;
          write_tile(tile_index(cfg, x, y), message[29:15], message[14:0]);
          return 0;
        end
        KIND_REGION: begin
          x = message[45:41];
          y = message[40:37];
          if (owner(cfg, x, y) != die) return 1;
          region[slot(cfg, x, y)] = region_entry(cfg.reverse_z, message[29:15], message[14:0]);
          return 0;
        end
        KIND_CLEAR: begin
          clear(cfg.reverse_z, message[7:0]);
          return 0;
        end
        default: return 1;
      endcase
    endfunction

    function void write_tile(int index, bit [14:0] zmin, bit [14:0] zmax);
      word_epoch[index] = epoch;
      word_zmin[index] = zmin;
      word_zmax[index] = zmax;
    endfunction

    function void far_tile(int index);
      write_tile(index, DEPTH_FAR_REVERSE, DEPTH_FAR_FORWARD);
    endfunction

    function bounds_t tile(int index);
      bounds_t result;
      result.far_plane = word_epoch[index] != epoch;
      result.zmin = word_zmin[index];
      result.zmax = word_zmax[index];
      return result;
    endfunction
  endclass

  class model;
    config_t cfg;
    die_store stores[DIES];
    bit [31:0] kept[DIES];
    bit [31:0] dropped[DIES];

    function new();
      cfg.checker_written = 0;
      cfg.filter_enable = 0;
      cfg.reverse_z = 0;
      cfg.block_shift = 0;
      cfg.die_map = DIE_MAP_DEFAULT;
      for (int d = 0; d < DIES; d++) begin
        stores[d] = new();
        kept[d] = 0;
        dropped[d] = 0;
      end
    endfunction

    function void clear_counters();
      for (int d = 0; d < DIES; d++) begin
        kept[d] = 0;
        dropped[d] = 0;
      end
    endfunction

    // a new checker or depth direction invalidates every store
    function void set_config(config_t next);
      if (applies(cfg, next)) begin
        for (int d = 0; d < DIES; d++) stores[d].invalidate();
      end
      cfg = next;
    endfunction

    // a dropped message is an error only while the ownership is known
    function bit link(int die, bit [47:0] message);
      return stores[die].apply(cfg, die, message) && cfg.checker_written;
    endfunction

    function bit die_hides(int die, footprint_t fp, test_kind_t kind);
      if (!stores[die].store_valid) return 0;
      if (fp.clear_number != stores[die].clear_number) return 0;
      if (kind == TEST_WINDOW) begin
        for (int y = fp.tile_y_min; y <= fp.tile_y_max; y++) begin
          for (int x = fp.tile_x_min; x <= fp.tile_x_max; x++) begin
            if (owner(cfg, x >> 2, y >> 2) != die) continue;
            if (!tile_hides(cfg.reverse_z, fp.z_near, stores[die].tile(tile_index(cfg, x, y)))) return 0;
          end
        end
        return 1;
      end
      if (kind == TEST_REGION) begin
        for (int y = fp.region_y_min; y <= fp.region_y_max; y++) begin
          for (int x = fp.region_x_min; x <= fp.region_x_max; x++) begin
            if (owner(cfg, x, y) != die) continue;
            if (!region_hides(cfg.reverse_z, fp.z_near, stores[die].region[slot(cfg, x, y)])) return 0;
          end
        end
        return 1;
      end
      return 0;
    endfunction

    function result_t evaluate(bit [119:0] chunk);
      result_t result;
      footprint_t fp;
      fp = footprint(chunk);
      result.kind = test_kind(cfg, fp);
      result.route_mask = route_mask(cfg, fp);
      result.removed = 0;
      for (int d = 0; d < DIES; d++) begin
        if (result.route_mask[d] && result.kind != TEST_NONE) result.removed[d] = die_hides(d, fp, result.kind);
      end
      result.final_mask = result.route_mask & ~result.removed;
      result.dropped = result.final_mask == 0;
      return result;
    endfunction

    function void count(result_t result);
      for (int d = 0; d < DIES; d++) begin
        if (result.final_mask[d] && !result.dropped) kept[d]++;
        if (result.removed[d]) dropped[d]++;
      end
    endfunction
  endclass

  class register_model;
    bit [1:0] ctrl;
    bit [1:0] block_shift;
    bit [7:0] die_map;
    bit checker_written;

    function new();
      reset();
    endfunction

    function void reset();
      ctrl = 0;
      block_shift = 0;
      die_map = DIE_MAP_DEFAULT;
      checker_written = 0;
    endfunction

    function config_t configuration();
      config_t result;
      result.checker_written = checker_written;
      result.filter_enable = ctrl[0];
      result.reverse_z = ctrl[1];
      result.block_shift = block_shift;
      result.die_map = die_map;
      return result;
    endfunction

    // an address that is not word aligned is unmapped
    static function bit mapped(bit [11:0] address);
      bit [11:0] word;
      if (address[1:0] != 0) return 0;
      word = address;
      if (word inside {ADDR_CTRL, ADDR_CHECKER, ADDR_STATUS, ADDR_ERROR, ADDR_COUNTER_CLEAR}) return 1;
      return word >= ADDR_COUNTERS && word < ADDR_COUNTERS + 12'h20;
    endfunction

    static function bit writable(bit [11:0] address);
      return {address[11:2], 2'b00} inside {ADDR_CTRL, ADDR_CHECKER, ADDR_ERROR, ADDR_COUNTER_CLEAR};
    endfunction

    static function bit [31:0] merge(bit [31:0] old, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] result;
      result = old;
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) result[8*b +: 8] = data[8*b +: 8];
      end
      return result;
    endfunction

    // static registers only; the dynamic ones are checked by the bench
    function bit [1:0] write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] next;
      if (!mapped(address) || !writable(address)) return RESP_SLVERR;
      if (address == ADDR_CTRL) begin
        next = merge({30'b0, ctrl}, data, strobe);
        ctrl = next[1:0];
      end
      if (address == ADDR_CHECKER) begin
        next = merge({16'b0, die_map, 6'b0, block_shift}, data, strobe);
        if (!is_permutation(next[15:8])) return RESP_SLVERR;
        block_shift = next[1:0];
        die_map = next[15:8];
        if (strobe[1:0] != 0) checker_written = 1;
      end
      return RESP_OKAY;
    endfunction

    function bit [31:0] read_static(bit [11:0] address);
      address[1:0] = 0;
      if (address == ADDR_CTRL) return {30'b0, ctrl};
      if (address == ADDR_CHECKER) return {16'b0, die_map, 6'b0, block_shift};
      return 0;
    endfunction
  endclass

endpackage
