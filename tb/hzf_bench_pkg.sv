package hzf_bench_pkg;

  import hzf_model_pkg::*;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // bounds on the update path, in core cycles, from the link handshake to the macro write
  localparam int LINK_APPLY_CYCLES = 14;
  localparam int LINK_APPLY_MIN_CYCLES = 2;
  localparam int SWEEP_WORDS = 128;
  localparam int SWEEP_SLACK_CYCLES = 12;
  localparam int RESET_EFFECT_CYCLES = 10;
  localparam int DRAIN_CYCLES = 24;
  localparam int ERROR_STRETCH_CYCLES = 8;

  // filled by probes that some builds bind into the design
  int probe_failures = 0;
  bit scan_enable_probed = 0;
  int scan_enable_changes = 0;
  bit design_reset_done = 0;

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // the depth buffer of one die, which only moves nearer within an epoch
  class die_source;
    int die;
    config_t cfg;
    random_source random;
    bit [14:0] tile_zmin[128][64];
    bit [14:0] tile_zmax[128][64];
    bit [14:0] region_zmin[32][16];
    bit [14:0] region_zmax[32][16];
    int owned_x[$];
    int owned_y[$];
    int tile_percent;
    int region_percent;
    int clear_percent;
    int unowned_percent;
    int reserved_percent;
    int step;
    int focus;
    bit [7:0] clear_number;

    function new(int die_index, bit [63:0] seed);
      die = die_index;
      clear_number = 0;
      random = new(seed);
      tile_percent = 85;
      region_percent = 15;
      clear_percent = 0;
      unowned_percent = 0;
      reserved_percent = 0;
      step = 4000;
      focus = 0;
      cfg.filter_enable = 0;
      cfg.reverse_z = 0;
      cfg.block_shift = 0;
      cfg.die_map = DIE_MAP_DEFAULT;
      set_config(cfg);
      forget();
    endfunction

    function void set_config(config_t next);
      cfg = next;
      owned_x.delete();
      owned_y.delete();
      for (int y = 0; y < 16; y++) begin
        for (int x = 0; x < 32; x++) begin
          if (owner(cfg, x, y) == die) begin
            owned_x.push_back(x);
            owned_y.push_back(y);
          end
        end
      end
    endfunction

    function void forget();
      for (int x = 0; x < 128; x++) begin
        for (int y = 0; y < 64; y++) begin
          tile_zmin[x][y] = DEPTH_FAR_REVERSE;
          tile_zmax[x][y] = DEPTH_FAR_FORWARD;
        end
      end
      for (int x = 0; x < 32; x++) begin
        for (int y = 0; y < 16; y++) begin
          region_zmin[x][y] = DEPTH_FAR_REVERSE;
          region_zmax[x][y] = DEPTH_FAR_FORWARD;
        end
      end
    endfunction

    // the clear carries the number of the last clear that the front end issued
    function bit [47:0] clear();
      forget();
      return clear_message(clear_number);
    endfunction

    // a nearer pair of bounds; the far one moves by up to step
    function void nearer(inout bit [14:0] zmin, inout bit [14:0] zmax);
      int far_bound;
      int near_bound;
      if (cfg.reverse_z) begin
        far_bound = zmin;
        far_bound = far_bound + random.range(0, step);
        if (far_bound > 32767) far_bound = 32767;
        near_bound = random.range(far_bound, 32767);
        zmin = 15'(far_bound);
        zmax = 15'(near_bound);
      end else begin
        far_bound = zmax;
        far_bound = far_bound - random.range(0, step);
        if (far_bound < 0) far_bound = 0;
        near_bound = random.range(0, far_bound);
        zmax = 15'(far_bound);
        zmin = 15'(near_bound);
      end
    endfunction

    function bit [47:0] tile_update(int tile_x, int tile_y);
      nearer(tile_zmin[tile_x][tile_y], tile_zmax[tile_x][tile_y]);
      return tile_message(tile_x, tile_y, tile_zmin[tile_x][tile_y], tile_zmax[tile_x][tile_y]);
    endfunction

    function bit [47:0] region_update(int region_x, int region_y);
      nearer(region_zmin[region_x][region_y], region_zmax[region_x][region_y]);
      return region_message(region_x, region_y, region_zmin[region_x][region_y], region_zmax[region_x][region_y]);
    endfunction

    function bit [47:0] next_message();
      int pick;
      int region;
      int x;
      int y;
      pick = random.range(0, 99);
      if (pick < clear_percent) return clear();
      pick = random.range(0, 99);
      if (pick < reserved_percent) return {KIND_RESERVED, 46'(random.next())};
      if (random.chance(unowned_percent)) begin
        do begin
          x = random.range(0, 31);
          y = random.range(0, 15);
        end while (owner(cfg, x, y) == die);
        if (random.chance(50)) return region_message(x, y, 15'(random.next()), 15'(random.next()));
        return tile_message(4 * x + random.range(0, 3), 4 * y + random.range(0, 3), 15'(random.next()), 15'(random.next()));
      end
      region = random.range(0, (focus > 0 ? focus : owned_x.size()) - 1);
      if (random.range(0, tile_percent + region_percent - 1) < region_percent) begin
        return region_update(owned_x[region], owned_y[region]);
      end
      return tile_update(4 * owned_x[region] + random.range(0, 3), 4 * owned_y[region] + random.range(0, 3));
    endfunction
  endclass

  class clear_record;
    bit maybe_lost;
    longint apply_lb;
    longint apply_ub;
    int tiles_after;
    bit closed;
    longint closed_ub;

    function longint sweep_ub();
      if (closed) return closed_ub;
      return apply_ub + SWEEP_WORDS + tiles_after + SWEEP_SLACK_CYCLES;
    endfunction

    function longint sweep_lb();
      return apply_lb + SWEEP_WORDS;
    endfunction
  endclass

  // store-valid takes value 0, 1 or 2 (either) from some time in [lb, ub]
  class valid_event;
    int value;
    longint lb;
    longint fixed_ub;
    clear_record sweep;

    function longint ub();
      if (sweep != null) return sweep.sweep_ub();
      return fixed_ub;
    endfunction
  endclass

  typedef struct {
    bit [47:0] message;
    config_t cfg;
    longint accept;
    longint apply_lb;
    longint apply_ub;
    bit maybe_swept;
  } pending_t;

  typedef struct {
    bit any;
    bit all;
  } verdict_t;

  // what the filter may hold for one die, as a window of message prefixes
  class die_tracker;
    int die;
    die_store settled;
    bit maybe_far[TILES_PER_DIE];
    pending_t pending[$];
    clear_record clears[$];
    valid_event events[$];
    longint last_apply_ub;
    bit awaiting_validation;
    longint invalidated_ub;
    bit number_known;
    longint error_lb;
    longint error_ub;
    int errors;
    int accepted;

    function new(int die_index);
      valid_event start;
      die = die_index;
      settled = new();
      for (int i = 0; i < TILES_PER_DIE; i++) maybe_far[i] = 1;
      last_apply_ub = 0;
      start = new();
      start.value = 0;
      start.lb = 0;
      start.fixed_ub = 0;
      events.push_back(start);
      awaiting_validation = 1;
      invalidated_ub = 0;
      number_known = 1;
      error_lb = NEVER;
      error_ub = NEVER;
      errors = 0;
      accepted = 0;
    endfunction

    function bit sweep_possible(longint first, longint last);
      foreach (clears[i]) begin
        if (clears[i].apply_lb <= last && clears[i].sweep_ub() >= first) return 1;
      end
      return 0;
    endfunction

    function bit sweep_certain(longint first, longint last);
      foreach (clears[i]) begin
        if (!clears[i].maybe_lost && clears[i].apply_ub + 2 <= first && last + 2 <= clears[i].sweep_lb()) return 1;
      end
      return 0;
    endfunction

    // STATUS showed no sweep: every clear applied before the read has been swept
    function void sweeps_done(longint read_lb, longint read_ub);
      foreach (clears[i]) begin
        if (clears[i].apply_ub < read_lb - 2 && clears[i].sweep_ub() > read_ub) begin
          clears[i].closed_ub = read_ub;
          clears[i].closed = 1;
        end
      end
    endfunction

    function void push_event(int value, longint lb, longint ub, clear_record sweep);
      valid_event e;
      e = new();
      e.value = value;
      e.lb = lb;
      e.fixed_ub = ub;
      e.sweep = sweep;
      events.push_back(e);
    endfunction

    function void accept(bit [47:0] message, config_t cfg, longint cycle);
      pending_t p;
      clear_record record;
      int x;
      int y;
      accepted++;
      p.message = message;
      p.cfg = cfg;
      p.accept = cycle;
      p.apply_lb = cycle + LINK_APPLY_MIN_CYCLES;
      p.apply_ub = cycle + LINK_APPLY_CYCLES;
      if (p.apply_ub < last_apply_ub + 1) p.apply_ub = last_apply_ub + 1;

      if (message[47:46] == KIND_CLEAR) begin
        // a clear cannot start before the sweep of the one ahead of it has written every word
        if (clears.size() > 0 && !clears[$].maybe_lost && p.apply_lb < clears[$].apply_lb + SWEEP_WORDS - 2) begin
          p.apply_lb = clears[$].apply_lb + SWEEP_WORDS - 2;
        end
        if (clears.size() > 0 && !clears[$].closed) begin
          clears[$].closed_ub = clears[$].sweep_ub();
          clears[$].closed = 1;
        end
        if (clears.size() > 0 && p.apply_ub < clears[$].sweep_ub() + 4) p.apply_ub = clears[$].sweep_ub() + 4;
        record = new();
        record.apply_lb = p.apply_lb;
        record.apply_ub = p.apply_ub;
        record.tiles_after = 0;
        record.closed = 0;
        record.maybe_lost = 0;
        clears.push_back(record);
        if (clears.size() > 4) void'(clears.pop_front());
        if (awaiting_validation) begin
          if (p.apply_lb > invalidated_ub) begin
            push_event(1, record.sweep_lb(), 0, record);
            awaiting_validation = 0;
          end else begin
            push_event(2, record.sweep_lb(), 0, record);
          end
        end
      end else if (message[47:46] == KIND_TILE) begin
        // only a write that can meet the sweep delays it
        if (clears.size() > 0 && !clears[$].closed && p.apply_lb <= clears[$].sweep_ub()) clears[$].tiles_after++;
      end

      // dropped messages raise the die's error bit while the ownership is known
      x = message[45:39];
      y = message[38:33];
      if (cfg.checker_written
          && (message[47:46] == KIND_RESERVED
              || (message[47:46] == KIND_TILE && owner(cfg, x >> 2, y >> 2) != die)
              || (message[47:46] == KIND_REGION && owner(cfg, message[45:41], message[40:37]) != die))) begin
        errors++;
        error_lb = p.apply_lb;
        error_ub = p.apply_ub + ERROR_STRETCH_CYCLES;
      end

      p.maybe_swept = sweep_possible(p.apply_lb, p.apply_ub);
      last_apply_ub = p.apply_ub;
      pending.push_back(p);
    endfunction

    function void apply_settled(pending_t p);
      int index;
      bit error;
      if (p.message[47:46] == KIND_CLEAR) begin
        for (int i = 0; i < TILES_PER_DIE; i++) maybe_far[i] = 0;
        number_known = 1;
      end
      error = settled.apply(p.cfg, die, p.message);
      if (p.message[47:46] == KIND_TILE && !error) begin
        index = tile_index(p.cfg, p.message[45:39], p.message[38:33]);
        maybe_far[index] = sweep_possible(p.apply_lb, NEVER);
      end
    endfunction

    function void retire(longint limit);
      while (pending.size() > 0 && pending[0].apply_ub < limit) apply_settled(pending.pop_front());
    endfunction

    // a reset that flushes the link: what was in flight may or may not have landed
    function void reset_begin(longint lb);
      foreach (clears[i]) begin
        if (clears[i].apply_ub >= lb) clears[i].maybe_lost = 1;
      end
      push_event(0, lb, lb + RESET_EFFECT_CYCLES, null);
      awaiting_validation = 1;
      invalidated_ub = NEVER;
    endfunction

    // a clear flushed by a link reset leaves the applied clear number open until the next one lands
    function void reset_end(longint ub, bit core);
      bit flushed_clear;
      flushed_clear = 0;
      while (pending.size() > 0) begin
        if (pending[0].message[47:46] == KIND_CLEAR) flushed_clear = 1;
        apply_settled(pending.pop_front());
      end
      if (flushed_clear) number_known = 0;
      if (core) begin
        number_known = 1;
        settled.reset();
        clears.delete();
        for (int i = 0; i < TILES_PER_DIE; i++) maybe_far[i] = 1;
      end
      last_apply_ub = ub;
      invalidated_ub = ub;
    endfunction

    // a clear still in flight may land after the invalidation and then validate
    function void invalidate(longint lb, longint ub, bit late_clears);
      push_event(0, lb, ub, null);
      awaiting_validation = 1;
      invalidated_ub = ub;
      if (late_clears) begin
        foreach (clears[i]) begin
          if (clears[i].apply_ub >= lb) push_event(2, clears[i].sweep_lb(), 0, clears[i]);
        end
      end
    endfunction

    function void prune(longint now);
      while (events.size() > 1 && events[1].ub() < now - 200) begin
        if (events[1].lb > now - 200) break;
        void'(events.pop_front());
      end
    endfunction

    function void dump();
      $display("die %0d: epoch %0d, %0d pending, last apply %0d", die, settled.epoch, pending.size(), last_apply_ub);
      foreach (events[i]) $display("  valid %0d from %0d..%0d", events[i].value, events[i].lb, events[i].ub());
      foreach (clears[i]) $display("  clear applied %0d..%0d, swept %0d..%0d", clears[i].apply_lb, clears[i].apply_ub,
                                   clears[i].sweep_lb(), clears[i].sweep_ub());
    endfunction

    // store-valid values possible during [first, last]
    function void valid_values(longint first, longint last, output bit can_be_valid, output bit can_be_invalid);
      longint next_ub;
      can_be_valid = 0;
      can_be_invalid = 0;
      foreach (events[i]) begin
        next_ub = (i + 1 < events.size()) ? events[i + 1].ub() : NEVER;
        if (events[i].lb <= last && next_ub >= first) begin
          if (events[i].value != 0) can_be_valid = 1;
          if (events[i].value != 1) can_be_invalid = 1;
        end
      end
    endfunction

    function bit valid_now(longint now);
      bit can_be_valid;
      bit can_be_invalid;
      valid_values(now, now, can_be_valid, can_be_invalid);
      return can_be_valid && !can_be_invalid;
    endfunction

    // any: some state in the window hides the chunk at this tile, all: every state does.
    // A chunk belongs to the frame that is current when edge 2 registers it, so bounds sent after a clear that can
    // only be taken at that edge or later never justify a removal.
    function verdict_t tile(config_t cfg, int tile_x, int tile_y, bit [14:0] z_near, longint first, longint last);
      verdict_t result;
      bounds_t bounds;
      int index;
      int other;
      bit hides;
      index = tile_index(cfg, tile_x, tile_y);
      bounds = settled.tile(index);
      hides = tile_hides(cfg.reverse_z, z_near, bounds);
      result.any = hides;
      result.all = hides && !maybe_far[index];
      if (sweep_possible(first - 1, last + 1)) result.all = 0;

      foreach (pending[i]) begin
        if (pending[i].apply_lb > last) break;
        if (pending[i].message[47:46] == KIND_CLEAR) begin
          result.all = 0;
          if (pending[i].apply_lb >= first + 1) break;
          continue;
        end
        if (pending[i].message[47:46] != KIND_TILE) continue;
        if (owner(pending[i].cfg, pending[i].message[45:41], pending[i].message[38:35]) != die) continue;
        other = tile_index(pending[i].cfg, pending[i].message[45:39], pending[i].message[38:33]);
        if (other != index && other != (index ^ 1)) continue;
        if (pending[i].apply_ub >= first - 1) result.all = 0;
        if (other != index) continue;
        bounds.far_plane = 0;
        bounds.zmin = pending[i].message[29:15];
        bounds.zmax = pending[i].message[14:0];
        hides = tile_hides(cfg.reverse_z, z_near, bounds);
        result.any |= hides;
        if (!hides || pending[i].maybe_swept) result.all = 0;
      end
      return result;
    endfunction

    function verdict_t region(config_t cfg, int region_x, int region_y, bit [14:0] z_near, longint first, longint last);
      verdict_t result;
      bit [6:0] index;
      bit hides;
      bit [11:0] entry;
      index = slot(cfg, region_x, region_y);
      hides = region_hides(cfg.reverse_z, z_near, settled.region[index]);
      result.any = hides;
      result.all = hides;
      foreach (pending[i]) begin
        if (pending[i].apply_lb > last) break;
        if (pending[i].message[47:46] == KIND_CLEAR) begin
          result.all = 0;
          if (pending[i].apply_lb >= first + 1) break;
          continue;
        end
        if (pending[i].message[47:46] != KIND_REGION) continue;
        if (pending[i].message[45:41] != region_x || pending[i].message[40:37] != region_y) continue;
        if (owner(pending[i].cfg, region_x, region_y) != die) continue;
        entry = region_entry(pending[i].cfg.reverse_z, pending[i].message[29:15], pending[i].message[14:0]);
        hides = region_hides(cfg.reverse_z, z_near, entry);
        result.any |= hides;
        if (!hides) result.all = 0;
      end
      return result;
    endfunction

    // clear numbers that the die may have applied at some edge in [first, last]
    function void clear_numbers(longint first, longint last, ref bit [7:0] numbers[$], output bit open);
      bit [7:0] current;
      numbers.delete();
      open = !number_known;
      current = settled.clear_number;
      foreach (pending[i]) begin
        if (pending[i].message[47:46] != KIND_CLEAR) continue;
        if (pending[i].apply_lb > last) break;
        if (pending[i].apply_ub >= first) numbers.push_back(current);
        current = pending[i].message[7:0];
      end
      numbers.push_back(current);
    endfunction

    // may and must remove this die from the chunk, for a read anywhere in [first, last]
    function verdict_t judge(config_t cfg, footprint_t fp, test_kind_t kind, longint first, longint last);
      verdict_t result;
      verdict_t part;
      bit can_be_valid;
      bit can_be_invalid;
      bit [7:0] numbers[$];
      bit open;
      bit matched;
      valid_values(first, last, can_be_valid, can_be_invalid);
      result.any = can_be_valid;
      result.all = !can_be_invalid;

      // the request register compares the chunk's clear number with the die's
      clear_numbers(first - 1, first + 2, numbers, open);
      matched = open;
      foreach (numbers[i]) if (numbers[i] == fp.clear_number) matched = 1;
      result.any &= matched;
      if (open || numbers.size() != 1 || numbers[0] != fp.clear_number) result.all = 0;
      if (kind == TEST_WINDOW) begin
        for (int y = fp.tile_y_min; y <= fp.tile_y_max; y++) begin
          for (int x = fp.tile_x_min; x <= fp.tile_x_max; x++) begin
            if (owner(cfg, x >> 2, y >> 2) != die) continue;
            part = tile(cfg, x, y, fp.z_near, first, last);
            result.any &= part.any;
            result.all &= part.all;
          end
        end
      end else if (kind == TEST_REGION) begin
        for (int y = fp.region_y_min; y <= fp.region_y_max; y++) begin
          for (int x = fp.region_x_min; x <= fp.region_x_max; x++) begin
            if (owner(cfg, x, y) != die) continue;
            part = region(cfg, x, y, fp.z_near, first, last);
            result.any &= part.any;
            result.all &= part.all;
          end
        end
      end else begin
        result.any = 0;
        result.all = 0;
      end
      return result;
    endfunction
  endclass

  typedef struct {
    config_t cfg;
    longint lb;
    longint ub;
  } config_change_t;

  // the configuration that decodes a chunk, with the window in which each change lands
  class config_history;
    config_change_t changes[$];

    function new();
      config_change_t start;
      start.cfg.checker_written = 0;
      start.cfg.filter_enable = 0;
      start.cfg.reverse_z = 0;
      start.cfg.block_shift = 0;
      start.cfg.die_map = DIE_MAP_DEFAULT;
      start.lb = 0;
      start.ub = 0;
      changes.push_back(start);
    endfunction

    function void change(config_t cfg, longint lb, longint ub);
      config_change_t next;
      if (cfg == changes[$].cfg) return;
      next.cfg = cfg;
      next.lb = lb;
      next.ub = ub;
      changes.push_back(next);
      if (changes.size() > 8) void'(changes.pop_front());
    endfunction

    function config_t current();
      return changes[$].cfg;
    endfunction

    function void candidates(longint cycle, ref config_t result[$]);
      longint next_ub;
      result.delete();
      foreach (changes[i]) begin
        next_ub = (i + 1 < changes.size()) ? changes[i + 1].ub : NEVER;
        if (changes[i].lb <= cycle && next_ub >= cycle) result.push_back(changes[i].cfg);
      end
    endfunction

    function bit steady(longint first, longint last);
      return changes[$].ub < first || changes[$].lb > last;
    endfunction
  endclass

endpackage
