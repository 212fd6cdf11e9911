// ============================================================================
// llc_ref.sv : transaction-level reference model of the slice
// ============================================================================

package llc_ref_pkg;

  typedef bit [36:0]  addr_t;
  typedef bit [511:0] line_t;
  typedef bit [8:0]   set_key_t;

  typedef enum int {
    LINE_ABSENT,
    LINE_PRESENT,
    LINE_UNKNOWN
  } line_state_e;

  typedef enum int {
    ACCESS_ORDINARY,
    ACCESS_CAR,
    ACCESS_ERROR
  } access_e;

  // Stored error in a line
  localparam int ERROR_NONE    = 0;
  localparam int ERROR_SINGLE  = 1;
  localparam int ERROR_DOUBLE  = 2;

  typedef struct {
    bit      write;
    bit [7:0] id;
    addr_t   addr;
    line_t   expect_data;
    access_e access;
    longint  handshake;
    bit      known_hit;
    bit      known_miss;
    bit      port_clean;
    bit      read_issued;
    bit      fill_done;
    bit      fill_error;
    int      error_kind;
    bit      first_beat_done;
    int      first_status;
    bit      invalidated;
    bit      has_alt;
    bit      took_alt;
    bit      car_crossed;
    bit      snooped;
    line_t   alt_data;
  } request_t;

  class llc_ref;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    int ways         = 8;
    int settle       = 16;

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    bit [63:0] prng;
    bit [63:0] memory_seed;

    function new(int unsigned seed);
      prng        = 64'h9E37_79B9_7F4A_7C15 ^ {seed, ~seed};
      memory_seed = mix64({32'h5EED_0000, seed});
      void'(rand64());
    endfunction

    function bit [63:0] mix64(bit [63:0] value);
      bit [63:0] z;
      z = value + 64'h9E37_79B9_7F4A_7C15;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function bit [63:0] rand64();
      prng = prng ^ (prng >> 12);
      prng = prng ^ (prng << 25);
      prng = prng ^ (prng >> 27);
      return prng * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned rand32();
      bit [63:0] value;
      value = rand64();
      return value[63:32];
    endfunction

    // Uniform in lo..hi
    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(rand32() % (hi - lo + 1));
    endfunction

    // True with the given percentage
    function bit chance(int percent);
      return (rand32() % 100) < percent;
    endfunction

    function line_t rand_line();
      line_t value;
      for (int i = 0; i < 8; i++) value[64*i +: 64] = rand64();
      return value;
    endfunction

    // ------------------------------------------------------------------------
    // Memory, golden values and cache-as-RAM store
    // ------------------------------------------------------------------------
    // Reads of these arrays always test exists() first in a statement of its
    // own, because the simulator may evaluate both arms of a ?: and a read of
    // a missing key then inserts it.
    line_t memory [addr_t];
    line_t golden [addr_t];
    line_t car_store [addr_t];
    line_t history [addr_t][$];
    bit    touched [addr_t];
    bit    written [addr_t];
    int    error_kind [addr_t];
    bit    ever_injected [addr_t];

    function line_t initial_line(addr_t addr);
      line_t value;
      for (int i = 0; i < 8; i++) value[64*i +: 64] = mix64(memory_seed ^ {addr, 3'(i), 24'h0});
      return value;
    endfunction

    function line_t memory_line(addr_t addr);
      if (memory.exists(addr)) return memory[addr];
      return initial_line(addr);
    endfunction

    function line_t golden_line(addr_t addr);
      if (golden.exists(addr)) return golden[addr];
      return initial_line(addr);
    endfunction

    function void memory_write(addr_t addr, line_t value);
      memory[addr] = value;
    endfunction

    function bit in_history(addr_t addr, line_t value);
      if (!history.exists(addr)) return 0;
      foreach (history[addr][i]) if (history[addr][i] == value) return 1;
      return 0;
    endfunction

    function int error_kind_of(addr_t addr);
      if (error_kind.exists(addr)) return error_kind[addr];
      return ERROR_NONE;
    endfunction

    function void add_history(addr_t addr, line_t value);
      history[addr].push_back(value);
      if (history[addr].size() > 16) void'(history[addr].pop_front());
    endfunction

    // Another agent writes the line in memory while the slice holds no copy
    function void external_write(addr_t addr, line_t value);
      memory[addr] = value;
      golden[addr] = value;
      foreach (open_requests[id]) begin
        if (open_requests[id].addr == addr && !open_requests[id].write && !open_requests[id].read_issued) begin
          open_requests[id].has_alt  = 1;
          open_requests[id].alt_data = value;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Cache-as-RAM state as the bench has set it
    // ------------------------------------------------------------------------
    bit [24:0] car_base = 0;
    bit [7:0]  car_locked = 0;
    bit [7:0]  car_enabling = 0;
    bit [7:0]  car_closing = 0;
    bit [7:0]  car_released = 0;
    bit        car_window = 0;
    bit        car_open = 0;

    function bit is_window(addr_t addr);
      return car_window && addr[36:12] == car_base;
    endfunction

    function access_e access_of(addr_t addr);
      bit [2:0] way;
      if (!is_window(addr)) return ACCESS_ORDINARY;
      way = addr[11:9];
      if (car_closing[way] || car_released[way]) return ACCESS_ORDINARY;
      if (car_locked[way] || car_enabling[way]) return ACCESS_CAR;
      return ACCESS_ERROR;
    endfunction

    function bit [7:0] blocked_ways();
      return car_locked | car_enabling;
    endfunction

    function int capacity();
      return ways - $countones(blocked_ways());
    endfunction

    // Ordinary lines, and lines of misses still in flight, may sit in ways
    // that the enable flushes.
    function void car_enable_start(bit [7:0] mask);
      car_enabling = mask;
      car_window   = 1;
      foreach (open_requests[id]) begin
        open_requests[id].car_crossed = 1;
        open_requests[id].known_hit   = 0;
        // A read of a window line still queued when the lock takes effect
        // is served from the window
        if (is_window(open_requests[id].addr) && mask[open_requests[id].addr[11:9]] && !open_requests[id].write) begin
          open_requests[id].has_alt  = 1;
          open_requests[id].alt_data = '0;
        end
      end
      foreach (state[addr]) begin
        if (addr[36:12] == car_base) begin
          forget_line(addr);
        end else if (state[addr] == LINE_PRESENT) begin
          state[addr] = LINE_UNKNOWN;
        end
      end
    endfunction

    function void car_enable_done();
      car_locked   = car_locked | car_enabling;
      car_enabling = 0;
      car_open     = 1;
    endfunction

    // Every line of a closing way is written back once, with the data
    // firmware saw through the window (zeros where it never wrote).
    line_t teardown_due [addr_t];
    bit    teardown_rewritten [addr_t];

    function addr_t window_line(int way, int set, int bank);
      return {car_base, 3'(way), 6'(set), 3'(bank)};
    endfunction

    function bit is_closing_line(addr_t addr);
      return is_window(addr) && car_closing[addr[11:9]];
    endfunction

    function void car_teardown_start(bit [7:0] mask);
      addr_t addr;
      line_t value;
      car_closing = mask;
      foreach (state[addr])
        if (addr[36:12] == car_base && state[addr] == LINE_PRESENT) state[addr] = LINE_UNKNOWN;
      teardown_due.delete();
      teardown_rewritten.delete();
      for (int way = 0; way < ways; way++) begin
        if (!mask[way]) continue;
        for (int set = 0; set < 64; set++) begin
          for (int bank = 0; bank < 8; bank++) begin
            addr  = window_line(way, set, bank);
            value = '0;
            if (car_store.exists(addr)) begin
              value = car_store[addr];
              car_store.delete(addr);
            end
            golden[addr]       = value;
            written[addr]      = 1;
            teardown_due[addr] = value;
            add_history(addr, value);
          end
        end
      end
    endfunction

    function void car_teardown_done();
      car_locked   = car_locked & ~car_closing;
      car_released = car_released | car_closing;
      car_closing  = 0;
      if (car_locked == 0) begin
        car_window   = 0;
        car_open     = 0;
        car_released = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Residency known to the model
    // ------------------------------------------------------------------------
    line_state_e state [addr_t];
    longint      present_from [addr_t];
    addr_t       set_lines [set_key_t][$];
    bit          set_overflow [set_key_t];
    int          snoops_open [addr_t];
    longint      snoop_last [addr_t];
    longint      write_settle [addr_t];
    longint      snoop_taken [addr_t];

    function line_state_e line_state(addr_t addr);
      if (set_overflow.exists(addr[8:0])) return LINE_UNKNOWN;
      if (!state.exists(addr)) return LINE_ABSENT;
      return state[addr];
    endfunction

    function bit set_listed(addr_t addr);
      if (!set_lines.exists(addr[8:0])) return 0;
      foreach (set_lines[addr[8:0]][i]) if (set_lines[addr[8:0]][i] == addr) return 1;
      return 0;
    endfunction

    function void list_line(addr_t addr);
      if (set_listed(addr)) return;
      set_lines[addr[8:0]].push_back(addr);
      if (set_lines[addr[8:0]].size() > capacity()) set_overflow[addr[8:0]] = 1;
    endfunction

    function void forget_line(addr_t addr);
      state[addr] = LINE_ABSENT;
      if (!set_lines.exists(addr[8:0])) return;
      foreach (set_lines[addr[8:0]][i]) begin
        if (set_lines[addr[8:0]][i] == addr) begin
          set_lines[addr[8:0]].delete(i);
          return;
        end
      end
    endfunction

    function void mark_present(addr_t addr, longint now);
      if (line_state(addr) == LINE_UNKNOWN) return;
      state[addr]        = LINE_PRESENT;
      present_from[addr] = now + settle;
    endfunction

    function bit snoop_quiet(addr_t addr, longint now);
      if (snoops_open.exists(addr) && snoops_open[addr] > 0) return 0;
      if (snoop_last.exists(addr) && now < snoop_last[addr] + settle) return 0;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Replacement tree of sets followed way by way
    // ------------------------------------------------------------------------
    // Node 0 splits ways 0-3 from 4-7, nodes 1 and 2 the pairs of each half,
    // nodes 3 to 6 the ways of each pair. A node bit of 1 points at the upper
    // half. Only sets handed to follow_set() are tracked.
    bit [6:0] tree [set_key_t];
    bit [7:0] way_valid [set_key_t];
    bit [7:0] way_dirty [set_key_t];
    bit [7:0] way_filling [set_key_t];
    addr_t    way_line [int];

    function bit followed(addr_t addr);
      return way_valid.exists(addr[8:0]);
    endfunction

    function void follow_set(set_key_t key);
      tree[key]        = 0;
      way_valid[key]   = 0;
      way_dirty[key]   = 0;
      way_filling[key] = 0;
    endfunction

    function void follow_none();
      tree.delete();
      way_valid.delete();
      way_dirty.delete();
      way_filling.delete();
      way_line.delete();
    endfunction

    function addr_t line_in_way(set_key_t key, int way);
      addr_t addr = '0;
      if (way_line.exists(int'(key) * ways + way)) addr = way_line[int'(key) * ways + way];
      return addr;
    endfunction

    // Way that holds the line, -1 when absent or still being filled
    function int resident_way(addr_t addr);
      set_key_t key = addr[8:0];
      bit [7:0] ready_ways;
      if (!followed(addr)) return -1;
      ready_ways = way_valid[key] & ~way_filling[key];
      for (int way = 0; way < ways; way++) begin
        if (!ready_ways[way]) continue;
        if (line_in_way(key, way) == addr) return way;
      end
      return -1;
    endfunction

    function void touch_way(set_key_t key, int way);
      bit [2:0] w;
      bit [6:0] bits;
      w    = 3'(way);
      bits = tree[key];
      bits[0]                = !w[2];
      bits[1 + int'(w[2])]   = !w[1];
      bits[3 + int'(w[2:1])] = !w[0];
      tree[key] = bits;
    endfunction

    // Lowest eligible invalid way, else the tree walked over eligible ways
    function int choose_victim(set_key_t key, bit [7:0] eligible);
      bit [7:0] free;
      bit [6:0] bits;
      bit       upper;
      bit       middle;
      bit       low;
      int       base;
      free = eligible & ~way_valid[key];
      for (int way = 0; way < ways; way++) if (free[way]) return way;
      bits   = tree[key];
      upper  = (|eligible[7:4]) && (bits[0] || !(|eligible[3:0]));
      base   = upper ? 4 : 0;
      middle = (|eligible[base + 2 +: 2]) && (bits[1 + int'(upper)] || !(|eligible[base +: 2]));
      base   = base + (middle ? 2 : 0);
      low    = eligible[base + 1] && (bits[3 + 2 * int'(upper) + int'(middle)] || !eligible[base]);
      return base + int'(low);
    endfunction

    // A miss of addr takes its victim way at once. The way is marked as
    // filling until the bench knows the install has landed.
    function int take_miss(addr_t addr, bit [7:0] eligible, bit dirty,
                           output addr_t old_line, output bit old_valid, output bit old_dirty);
      set_key_t key = addr[8:0];
      int       way;
      bit [7:0] valid;
      bit [7:0] dirty_ways;
      way        = choose_victim(key, eligible);
      valid      = way_valid[key];
      dirty_ways = way_dirty[key];
      old_valid  = valid[way];
      old_dirty  = dirty_ways[way];
      old_line  = line_in_way(key, way);
      way_line[int'(key) * ways + way] = addr;
      way_valid[key]   = way_valid[key] | (8'd1 << way);
      way_dirty[key]   = dirty ? way_dirty[key] | (8'd1 << way) : way_dirty[key] & ~(8'd1 << way);
      way_filling[key] = way_filling[key] | (8'd1 << way);
      touch_way(key, way);
      return way;
    endfunction

    function bit line_dirty(set_key_t key, int way);
      bit [7:0] dirty_ways;
      dirty_ways = way_dirty[key];
      return dirty_ways[way];
    endfunction

    function void drop_way(set_key_t key, int way);
      way_valid[key] = way_valid[key] & ~(8'd1 << way);
      way_dirty[key] = way_dirty[key] & ~(8'd1 << way);
    endfunction

    function void installs_landed();
      foreach (way_filling[key]) way_filling[key] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Requests in flight
    // ------------------------------------------------------------------------
    request_t open_requests [int];
    int       injection_kind [addr_t];

    function int requests_to(addr_t addr);
      int count = 0;
      foreach (open_requests[id]) if (open_requests[id].addr == addr) count++;
      return count;
    endfunction

    function bit only_known_hits_to(addr_t addr);
      foreach (open_requests[id]) begin
        if (open_requests[id].addr == addr && !open_requests[id].known_hit) return 0;
      end
      return 1;
    endfunction

    function bit writes_open_to(addr_t addr);
      foreach (open_requests[id]) begin
        if (open_requests[id].addr == addr && open_requests[id].write) return 1;
      end
      return 0;
    endfunction

    // The line's only open request is a read whose memory read was taken
    function bit reads_at_memory_only(addr_t addr);
      int count = 0;
      bit ok = 1;
      foreach (open_requests[id]) begin
        if (open_requests[id].addr != addr) continue;
        count++;
        if (open_requests[id].write || !open_requests[id].read_issued) ok = 0;
      end
      return ok && count <= 1;
    endfunction

    // Oldest open read of the line with the given progress
    function int oldest_read(addr_t addr, bit issued, bit filled);
      int     found = -1;
      longint when  = 0;
      foreach (open_requests[id]) begin
        request_t r;
        r = open_requests[id];
        if (r.addr != addr || r.write || r.access == ACCESS_CAR || r.access == ACCESS_ERROR) continue;
        if (r.read_issued != issued || r.fill_done != filled) continue;
        if (found < 0 || r.handshake < when) begin
          found = id;
          when  = r.handshake;
        end
      end
      return found;
    endfunction

    // A memory read of the line is allowed only for an open ordinary read,
    // and not while a full-line write that is older than every open read of
    // the line is in flight or settling.
    function string check_memory_read(addr_t addr, longint now);
      longint oldest_read  = -1;
      longint oldest_write = -1;
      foreach (open_requests[id]) begin
        request_t r;
        r = open_requests[id];
        if (r.addr != addr || r.access == ACCESS_CAR || r.access == ACCESS_ERROR) continue;
        if (r.write) begin
          if (oldest_write < 0 || r.handshake < oldest_write) oldest_write = r.handshake;
        end else begin
          if (oldest_read < 0 || r.handshake < oldest_read) oldest_read = r.handshake;
        end
      end
      if (oldest_read < 0) return "memory read of a line with no open read";
      if (oldest_write >= 0 && oldest_write < oldest_read
          && !(snoop_taken.exists(addr) && snoop_taken[addr] >= oldest_write))
        return "memory read behind a full-line write";
      if (write_settle.exists(addr) && now < write_settle[addr] && line_state(addr) != LINE_UNKNOWN
          && snoop_quiet(addr, now) && state.exists(addr) && state[addr] == LINE_PRESENT)
        return "memory read of a line just written in full";
      return "";
    endfunction

    function void memory_read_taken(addr_t addr);
      int id;
      id = oldest_read(addr, 0, 0);
      if (id >= 0) open_requests[id].read_issued = 1;
    endfunction

    function void fill_arrived(addr_t addr, bit failed);
      int id;
      id = oldest_read(addr, 1, 0);
      if (id < 0) return;
      open_requests[id].fill_done = 1;
      if (failed) open_requests[id].fill_error = 1;
    endfunction

    // A snoop may be ordered before or after requests in flight to its line
    // An invalidating snoop may also leave the line of a read in flight
    // uninstalled, depending on which of the two looks up first.
    function void snoop_meets_requests(addr_t addr, longint now, bit invalidate);
      snoop_taken[addr] = now;
      foreach (open_requests[id]) begin
        if (open_requests[id].addr == addr) begin
          open_requests[id].known_hit  = 0;
          open_requests[id].known_miss = 0;
          if (invalidate) open_requests[id].snooped = 1;
        end
      end
    endfunction

    // An invalidating snoop met the pending fill of these reads
    function void invalidate_reads(addr_t addr);
      foreach (open_requests[id]) begin
        if (open_requests[id].addr == addr && !open_requests[id].write) open_requests[id].invalidated = 1;
      end
    endfunction

    // Request handshake
    function request_t accept(bit write, bit [7:0] id, addr_t addr, line_t data, longint now, bit port_clean);
      request_t r;
      line_state_e st;
      r.write       = write;
      r.id          = id;
      r.addr        = addr;
      r.handshake   = now;
      r.port_clean  = port_clean;
      r.access      = access_of(addr);
      r.known_hit   = 0;
      r.known_miss  = 0;
      r.error_kind  = ERROR_NONE;
      r.first_status = 0;
      r.invalidated  = 0;
      r.has_alt      = 0;
      r.snooped      = 0;
      r.took_alt     = 0;
      r.car_crossed  = is_closing_line(addr);

      case (r.access)
        ACCESS_CAR: begin
          r.known_hit = car_open && car_locked[addr[11:9]] && !car_closing[addr[11:9]];
          if (write) begin
            car_store[addr] = data;
            written[addr]   = 1;
            add_history(addr, data);
          end else begin
            r.expect_data = '0;
            if (car_store.exists(addr)) r.expect_data = car_store[addr];
          end
        end
        ACCESS_ERROR: begin
          r.expect_data = '0;
        end
        default: begin
          st = line_state(addr);
          if (st == LINE_PRESENT && now >= present_from[addr] && only_known_hits_to(addr)
              && snoop_quiet(addr, now))
            r.known_hit = 1;
          // A closing way's line taken just before the teardown acts is
          // still a CAR access and hits
          if (st == LINE_ABSENT && requests_to(addr) == 0 && snoop_quiet(addr, now) && !is_closing_line(addr))
            r.known_miss = 1;
          if (st == LINE_ABSENT) list_line(addr);
          if (write) begin
            golden[addr]  = data;
            written[addr] = 1;
            add_history(addr, data);
            if (is_closing_line(addr)) teardown_rewritten[addr] = 1;
            if (injection_kind.exists(addr)) begin
              error_kind[addr]    = injection_kind[addr];
              ever_injected[addr] = 1;
              injection_kind.delete(addr);
            end else begin
              error_kind[addr] = ERROR_NONE;
            end
          end else begin
            r.expect_data = golden_line(addr);
            r.error_kind  = error_kind_of(addr);
          end
        end
      endcase
      touched[addr] = 1;
      open_requests[id] = r;
      return r;
    endfunction

    // Last beat of a response
    function void complete(bit [7:0] id, bit data_error, longint now);
      request_t r;
      r = open_requests[id];
      open_requests.delete(id);
      if (r.access != ACCESS_ORDINARY) return;
      if (r.write) write_settle[r.addr] = now + settle;
      if (r.invalidated) return;
      if (!r.write && r.fill_error) begin
        if (requests_to(r.addr) == 0) forget_line(r.addr);
        else if (state.exists(r.addr) && state[r.addr] == LINE_PRESENT) state[r.addr] = LINE_UNKNOWN;
        return;
      end
      if (data_error && r.error_kind != ERROR_DOUBLE) return;
      if (r.car_crossed || r.snooped) begin
        state[r.addr] = LINE_UNKNOWN;
        return;
      end
      mark_present(r.addr, now);
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: cache contents, CAR and requests in flight are lost
    // ------------------------------------------------------------------------
    function void core_reset();
      addr_t keys [$];
      open_requests.delete();
      foreach (golden[addr]) keys.push_back(addr);
      foreach (keys[i]) golden[keys[i]] = memory_line(keys[i]);
      car_store.delete();
      state.delete();
      present_from.delete();
      set_lines.delete();
      set_overflow.delete();
      written.delete();
      error_kind.delete();
      injection_kind.delete();
      snoops_open.delete();
      write_settle.delete();
      car_locked   = 0;
      car_enabling = 0;
      car_closing  = 0;
      car_released = 0;
      car_window   = 0;
      car_open     = 0;
      teardown_due.delete();
      teardown_rewritten.delete();
      follow_none();
    endfunction

  endclass

endpackage
