// ----------------------------------------------------------------------------
// rae_ref_model.sv
// Transaction-level reference model of the cluster
// ----------------------------------------------------------------------------

package rae_ref_model;

  // --------------------------------------------------------------------------
  // Formats
  // --------------------------------------------------------------------------

  // tags of the remote tiles' requests, and every value of the tag field
  localparam int TABLE_DEPTH  = 64;
  localparam int TAG_SPAN     = 128;
  localparam int ENGINES      = 8;
  localparam int LINES        = 1024;

  // link_out to net_out through an idle hub
  localparam int OUTBOUND_CYCLES = 4;

  localparam bit [3:0] OP_PUT         = 4'd0;
  localparam bit [3:0] OP_GET         = 4'd1;
  localparam bit [3:0] OP_FAA         = 4'd2;
  localparam bit [3:0] OP_SWAP        = 4'd3;
  localparam bit [3:0] OP_CAS         = 4'd4;
  localparam bit [3:0] OP_FENCE       = 4'd5;
  localparam bit [3:0] OP_PUT_ACK     = 4'd8;
  localparam bit [3:0] OP_GET_DATA    = 4'd9;
  localparam bit [3:0] OP_ATOMIC_DATA = 4'd10;

  localparam bit [1:0] CPL_ATOMIC = 2'd0;
  localparam bit [1:0] CPL_FENCE  = 2'd1;
  localparam bit [1:0] CPL_ERROR  = 2'd2;

  typedef bit [79:0]  flit_t;
  typedef bit [127:0] line_t;

  function automatic flit_t head_flit(bit response, bit tail, bit [7:0] dest, bit [3:0] op, bit [7:0] source,
                                      bit [6:0] tag, bit [1:0] generation, bit [13:0] addr, bit [1:0] len,
                                      bit status);
    flit_t f;
    f          = '0;
    f[79]      = response;
    f[78]      = 1'b1;
    f[77]      = tail;
    f[75:68]   = dest;
    f[3:0]     = op;
    f[11:4]    = source;
    f[18:12]   = tag;
    f[20:19]   = generation;
    f[34:21]   = addr;
    f[36:35]   = len;
    f[37]      = status;
    return f;
  endfunction

  function automatic flit_t data_flit(bit response, bit tail, bit [7:0] dest, bit [63:0] data);
    flit_t f;
    f        = '0;
    f[79]    = response;
    f[77]    = tail;
    f[75:68] = dest;
    f[63:0]  = data;
    return f;
  endfunction

  function automatic bit        f_response(flit_t f); return f[79];     endfunction
  function automatic bit        f_head(flit_t f);     return f[78];     endfunction
  function automatic bit        f_tail(flit_t f);     return f[77];     endfunction
  function automatic bit        f_error(flit_t f);    return f[76];     endfunction
  function automatic bit [7:0]  f_dest(flit_t f);     return f[75:68];  endfunction
  function automatic bit [3:0]  f_op(flit_t f);       return f[3:0];    endfunction
  function automatic bit [7:0]  f_source(flit_t f);   return f[11:4];   endfunction
  function automatic bit [6:0]  f_tag(flit_t f);      return f[18:12];  endfunction
  function automatic bit [1:0]  f_gen(flit_t f);      return f[20:19];  endfunction
  function automatic bit [13:0] f_addr(flit_t f);     return f[34:21];  endfunction
  function automatic bit [1:0]  f_len(flit_t f);      return f[36:35];  endfunction
  function automatic bit        f_status(flit_t f);   return f[37];     endfunction

  function automatic int flits_of(bit [3:0] op, bit [1:0] len);
    case (op)
      OP_PUT, OP_GET_DATA: return 1 + 2 * (int'(len) + 1);
      OP_FAA, OP_SWAP, OP_ATOMIC_DATA: return 2;
      OP_CAS: return 3;
      default: return 1;
    endcase
  endfunction

  function automatic bit is_atomic(bit [3:0] op);
    return op == OP_FAA || op == OP_SWAP || op == OP_CAS;
  endfunction

  function automatic string op_name(bit [3:0] op);
    case (op)
      OP_PUT:         return "PUT";
      OP_GET:         return "GET";
      OP_FAA:         return "FAA";
      OP_SWAP:        return "SWAP";
      OP_CAS:         return "CAS";
      OP_FENCE:       return "FENCE";
      OP_PUT_ACK:     return "PUT_ACK";
      OP_GET_DATA:    return "GET_DATA";
      OP_ATOMIC_DATA: return "ATOMIC_DATA";
      default:        return $sformatf("OP%0d", op);
    endcase
  endfunction

  function automatic bit [63:0] atomic_result(bit [3:0] op, bit [63:0] old, bit [63:0] operand,
                                              bit [63:0] compare);
    case (op)
      OP_FAA:  return old + operand;
      OP_SWAP: return operand;
      OP_CAS:  return (old == compare) ? operand : old;
      default: return old;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // xorshift64*, so that every simulator draws the same stimulus from a seed
  class rae_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int lo, int hi);
      longint unsigned span;
      span = longint'(hi - lo + 1);
      return lo + int'(next64() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function line_t line();
      return {next64(), next64()};
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Packets and commands
  // --------------------------------------------------------------------------

  class rae_packet;
    flit_t  flit[$];
    longint not_before;
    longint head_cycle;
    longint tail_cycle;
    bit     held;
    bit     unknown;
    bit [3:0] unknown_line;
    bit     stale;
    int     abort_after;
    int     pause_after;
    int     pause_cycles;
    longint resume_cycle;
    bit     exact;

    function new();
      not_before  = 0;
      head_cycle  = -1;
      tail_cycle  = -1;
      held        = 0;
      unknown     = 0;
      unknown_line = 0;
      stale       = 0;
      abort_after = -1;
      pause_after  = -1;
      pause_cycles = 0;
      resume_cycle = 0;
      exact        = 0;
    endfunction

    function flit_t head();
      return flit[0];
    endfunction
  endclass

  class rae_command;
    int          engine;
    bit [3:0]    op;
    bit [3:0]    counter;
    bit [7:0]    dest;
    bit [7:0]    id;
    bit [1:0]    len;
    bit [9:0]    laddr;
    bit [13:0]   raddr;
    bit [63:0]   operand;
    bit [63:0]   compare;

    int          seq;
    bit          local_target;
    longint      accept_cycle;
    longint      sent_cycle;
    longint      head_cycle;
    longint      release_cycle;
    longint      respond_cycle;
    longint      done_cycle;
    longint      tag_free_by;
    bit          port_given_up;
    bit          sent;
    bit          responded;
    bit          done;
    bit          may_error;
    bit          expect_error;
    bit          errored;
    int          tag;
    bit [1:0]    generation;
    bit          old_known;
    bit [63:0]   old_value;
    line_t       put_lines[$];
    int          pin_store[$];
    int          pin_line[$];

    // planned presentation and response cycles
    longint      present_at;
    longint      response_at;

    function new();
      seq           = -1;
      accept_cycle  = -1;
      sent_cycle    = -1;
      head_cycle    = -1;
      release_cycle = -1;
      respond_cycle = -1;
      done_cycle    = -1;
      tag_free_by   = -1;
      port_given_up = 0;
      tag           = -1;
      present_at    = 0;
      response_at   = -1;
    endfunction

    function int beats();
      return (op == OP_CAS) ? 2 : 1;
    endfunction

    function bit [127:0] beat(int n);
      bit [127:0] b;
      b = '0;
      if (n == 0) begin
        b[3:0]    = op;
        b[7:4]    = counter;
        b[15:8]   = dest;
        b[23:16]  = id;
        b[25:24]  = len;
        b[35:26]  = laddr;
        b[49:36]  = raddr;
        b[127:64] = operand;
      end else begin
        b[127:64] = compare;
      end
      return b;
    endfunction

    function bit [7:0] block();
      return raddr[13:6];
    endfunction

    function string describe();
      return $sformatf("engine %0d id %0d %s ctr %0d dest %02h raddr %04h len %0d laddr %0d", engine, id,
                       op_name(op), counter, dest, raddr, len, laddr);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  // Stores 0 to 7 are the cluster's own engines, and store 256 + tile is a remote tile.
  class rae_memory;
    line_t data[int];
    int    pending[int];
    bit    loose[int];

    function int key(int store, bit [9:0] line);
      return store * LINES + int'(line);
    endfunction

    function line_t background(int store, bit [9:0] line);
      bit [63:0] a;
      a = {32'hC0DE_0000 | 32'(store), 22'h0, line};
      a = a * 64'h9E37_79B9_7F4A_7C15;
      return {a ^ 64'h5555_0000_AAAA_0000, ~a};
    endfunction

    function bit known(int store, bit [9:0] line);
      if (store >= 256) return 1;
      // lines under a race that the test judges itself
      if (loose.exists(key(store, line))) return 0;
      return data.exists(key(store, line));
    endfunction

    function bit stable(int store, bit [9:0] line);
      int k;
      k = key(store, line);
      if (!known(store, line)) return 0;
      if (pending.exists(k) && pending[k] > 0) return 0;
      return 1;
    endfunction

    function line_t read(int store, bit [9:0] line);
      int k;
      k = key(store, line);
      if (data.exists(k)) return data[k];
      return background(store, line);
    endfunction

    function void write(int store, bit [9:0] line, line_t value, bit [15:0] strb);
      line_t old;
      line_t merged;
      old = read(store, line);
      for (int b = 0; b < 16; b++) begin
        merged[8*b +: 8] = strb[b] ? value[8*b +: 8] : old[8*b +: 8];
      end
      if (strb != 16'hFFFF && !known(store, line)) begin
        // a partial write into an unknown line leaves it unknown
        return;
      end
      data[key(store, line)] = merged;
    endfunction

    function void forget(int store, bit [9:0] line);
      int k;
      k = key(store, line);
      if (data.exists(k)) data.delete(k);
    endfunction

    function void forget_store(int store);
      for (int l = 0; l < LINES; l++) begin
        forget(store, 10'(l));
      end
    endfunction

    function void pin(int store, bit [9:0] line);
      int k;
      k = key(store, line);
      if (!pending.exists(k)) pending[k] = 0;
      pending[k] = pending[k] + 1;
    endfunction

    function void unpin(int store, bit [9:0] line);
      int k;
      k = key(store, line);
      if (pending.exists(k) && pending[k] > 0) pending[k] = pending[k] - 1;
    endfunction

    function void clear_pins();
      pending.delete();
    endfunction

    // Returns the old word and leaves the new one
    function bit [63:0] atomic(int store, bit [13:0] addr, bit [3:0] op, bit [63:0] operand,
                               bit [63:0] compare);
      line_t     l;
      bit [63:0] old;
      l   = read(store, addr[13:4]);
      old = addr[3] ? l[127:64] : l[63:0];
      if (addr[3]) l[127:64] = atomic_result(op, old, operand, compare);
      else         l[63:0]   = atomic_result(op, old, operand, compare);
      if (known(store, addr[13:4])) data[key(store, addr[13:4])] = l;
      return old;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Cluster
  // --------------------------------------------------------------------------

  class rae_cluster_model;
    bit [4:0]     cluster_id;
    bit [1:0]     generation;
    bit           generation_known;
    rae_memory    mem;
    rae_command   outstanding[ENGINES][$];
    rae_command   allocations[ENGINES][$];
    rae_command   retired[ENGINES][$];
    rae_packet    expected[int];
    int           expected_pins[int][$];
    int           reading[int][$];
    int           stale_extra;
    int           seq_next;
    int           errors;
    int           timeout_cycles;
    bit           check_timeout_window;
    int           table_depth;
    longint       tag_free_after[ENGINES][TAG_SPAN];
    longint       error_batch_start[ENGINES];
    longint       last_error_cycle[ENGINES];
    bit           link_is_down;
    bit           errors_allowed;
    bit           check_generation;
    rae_command   last_request;

    function new();
      mem                  = new();
      cluster_id           = 0;
      generation           = 0;
      generation_known     = 0;
      seq_next             = 0;
      errors               = 0;
      stale_extra          = 0;
      timeout_cycles       = 1024;
      check_timeout_window = 0;
      table_depth          = 48;
      link_is_down         = 0;
      errors_allowed       = 0;
      check_generation     = 1;
      for (int e = 0; e < ENGINES; e++) begin
        for (int t = 0; t < TAG_SPAN; t++) tag_free_after[e][t] = 0;
        error_batch_start[e] = 0;
        last_error_cycle[e]  = -1000000;
      end
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR: %s", message);
    endfunction

    function bit is_local(bit [7:0] tile);
      return tile[7:3] == cluster_id;
    endfunction

    function int store_of(bit [7:0] tile);
      if (is_local(tile)) return int'(tile[2:0]);
      return 256 + int'(tile);
    endfunction

    function bit [7:0] tile_of(int engine);
      return {cluster_id, 3'(engine)};
    endfunction

    // Core command, at the handshake of its first beat
    function void accept(rae_command c, longint now);
      int own;
      int target;
      c.accept_cycle = now;
      c.seq          = seq_next;
      seq_next++;
      c.local_target = is_local(c.dest);
      if (!c.local_target && link_is_down || errors_allowed) c.may_error = 1;
      own            = c.engine;
      target         = store_of(c.dest);

      if (c.op == OP_PUT) begin
        for (int i = 0; i <= int'(c.len); i++) begin
          if (!mem.known(own, c.laddr + 10'(i))) fail($sformatf("bench: put source not initialised, %s", c.describe()));
          c.put_lines.push_back(mem.read(own, c.laddr + 10'(i)));
        end
      end

      if (c.op == OP_GET) begin
        for (int i = 0; i <= int'(c.len); i++) begin
          mem.forget(own, c.laddr + 10'(i));
          mem.pin(own, c.laddr + 10'(i));
          c.pin_store.push_back(own);
          c.pin_line.push_back(int'(c.laddr) + i);
        end
      end

      // Loopback takes effect in acceptance order, because the bench gives every source its own lines.
      if (c.local_target && c.op != OP_FENCE) begin
        apply_target(c, target);
      end

      outstanding[c.engine].push_back(c);
      if (c.op != OP_FENCE) begin
        allocations[c.engine].push_back(c);
        if (allocations[c.engine].size() > 64) prune_allocations(c.engine);
      end
    endfunction

    function void apply_target(rae_command c, int target);
      bit [9:0] line;
      line = c.raddr[13:4];
      case (c.op)
        OP_PUT: begin
          for (int i = 0; i <= int'(c.len); i++) begin
            mem.write(target, line + 10'(i), c.put_lines[i], 16'hFFFF);
            if (target < 256) begin
              mem.pin(target, line + 10'(i));
              c.pin_store.push_back(target);
              c.pin_line.push_back(int'(line) + i);
            end
          end
        end
        OP_GET: begin
          for (int i = 0; i <= int'(c.len); i++) begin
            if (mem.known(target, line + 10'(i))) begin
              mem.write(c.engine, c.laddr + 10'(i), mem.read(target, line + 10'(i)), 16'hFFFF);
            end
          end
        end
        default: begin
          c.old_known = mem.known(target, line);
          c.old_value = mem.atomic(target, c.raddr, c.op, c.operand, c.compare);
          if (target < 256) begin
            mem.pin(target, line);
            c.pin_store.push_back(target);
            c.pin_line.push_back(int'(line));
          end
        end
      endcase
    endfunction

    // Once a request ends in error, the later open requests of its engine to the same
    // block are no longer ordered against it. Loopback takes effect at acceptance in
    // the model, so what those requests read or write is forgotten. Remote targets are
    // modelled in net_out order, which stays exact.
    function void forget_behind(rae_command c);
      foreach (outstanding[c.engine][i]) begin
        rae_command o;
        bit [9:0]   line;
        int         target;
        o = outstanding[c.engine][i];
        if (o.seq > c.seq && !o.done && o.op != OP_FENCE && o.local_target && o.dest == c.dest &&
            o.block() == c.block()) begin
          target = store_of(o.dest);
          line   = o.raddr[13:4];
          case (o.op)
            OP_GET: for (int l = 0; l <= int'(o.len); l++) mem.forget(o.engine, o.laddr + 10'(l));
            OP_PUT: for (int l = 0; l <= int'(o.len); l++) mem.forget(target, line + 10'(l));
            default: begin
              mem.forget(target, line);
              o.old_known = 0;
            end
          endcase
        end
      end
    endfunction

    function void release_pins(rae_command c);
      for (int i = 0; i < c.pin_store.size(); i++) begin
        mem.unpin(c.pin_store[i], 10'(c.pin_line[i]));
      end
      c.pin_store.delete();
      c.pin_line.delete();
    endfunction

    function void finish(rae_command c, longint now);
      c.done        = 1;
      c.done_cycle  = now;
      c.tag_free_by = now;
      release_pins(c);
    endfunction

    function void prune(int e);
      rae_command keep[$];
      foreach (outstanding[e][i]) begin
        if (!outstanding[e][i].done) keep.push_back(outstanding[e][i]);
      end
      outstanding[e] = keep;
    endfunction

    function int open_count();
      int n;
      n = 0;
      for (int e = 0; e < ENGINES; e++) n += outstanding[e].size();
      return n;
    endfunction

    // --------------------------------------------------------------------------
    // Tag allocation order
    // --------------------------------------------------------------------------

    // Every request takes a tag, in acceptance order, but only those for another
    // cluster show theirs at net_out. A request still open, or finished too recently,
    // may hold its tag.
    function bit may_hold(rae_command o, longint when);
      return !o.done || o.tag_free_by + 2 >= when;
    endfunction

    // A request that timed out in the hub still leaves through the port later
    function bit awaits_port(rae_command o);
      return !o.local_target && !o.sent && !o.port_given_up;
    endfunction

    // A request's tag is chosen in the cycle in which the request before it takes its
    // own, which is after that one was accepted. Each tag below it must be held then.
    // Loopback requests never reach a port, so each of them may hold any one tag.
    function void check_tag_order(int e, rae_command c, int tag);
      int     index;
      int     unknown;
      longint chosen;
      bit     held [int];
      string  free_tags;
      int     free_count;

      index = -1;
      foreach (allocations[e][i]) if (allocations[e][i] == c) index = i;
      if (index < 0 || c.port_given_up) return;
      chosen = (index == 0) ? 0 : allocations[e][index - 1].accept_cycle;

      unknown = 0;
      for (int i = 0; i < index; i++) begin
        rae_command o;
        o = allocations[e][i];
        if (i == index - 1 || may_hold(o, chosen)) begin
          if (o.tag >= 0) held[o.tag] = 1;
          else unknown++;
        end
      end

      free_count = 0;
      free_tags  = "";
      for (int s = 0; s < tag; s++) begin
        if (!held.exists(s)) begin
          free_count++;
          if (free_count <= 8) free_tags = {free_tags, $sformatf(" %0d", s)};
        end
      end
      if (free_count > unknown) begin
        fail($sformatf("%s took tag %0d, but %0d lower tags (%s ) were free when it was chosen, and %0d loopback requests could hold them",
                       c.describe(), tag, free_count, free_tags, unknown));
      end
      prune_allocations(e);
    endfunction

    // Requests that are surely free before any check still to come are dropped. Requests
    // that the network port discarded while the link was down never show their tags,
    // so a long list gives up on those that have finished.
    function void prune_allocations(int e);
      int         first;
      longint     chosen;
      rae_command keep [$];

      if (allocations[e].size() > 512) begin
        foreach (allocations[e][i]) if (allocations[e][i].done) allocations[e][i].port_given_up = 1;
      end
      first = allocations[e].size();
      foreach (allocations[e][i]) begin
        if (first == allocations[e].size() && awaits_port(allocations[e][i])) first = i;
      end
      if (first < 2) return;
      chosen = allocations[e][first - 1].accept_cycle;
      foreach (allocations[e][i]) begin
        if (i >= first - 1 || may_hold(allocations[e][i], chosen)) keep.push_back(allocations[e][i]);
      end
      allocations[e] = keep;
    endfunction

    // Engine request seen at the network port, answered as the remote tile would
    function rae_packet request_at_port(rae_packet p, longint now);
      flit_t      h;
      int         e;
      rae_command c;
      rae_packet  r;
      int         target;
      bit [9:0]   line;

      h = p.head();
      e = int'(f_source(h)[2:0]);
      c = null;
      last_request = null;

      if (!is_local(f_source(h))) begin
        fail($sformatf("request at net_out with foreign source %02h", f_source(h)));
        return null;
      end
      if (is_local(f_dest(h))) begin
        fail($sformatf("request for the own cluster left at net_out, dest %02h", f_dest(h)));
        return null;
      end
      if (!check_generation) begin
        // generation in transition
      end else if (!generation_known) begin
        generation       = f_gen(h);
        generation_known = 1;
      end else if (f_gen(h) != generation) begin
        // reported once, then followed
        fail($sformatf("engine %0d request with generation %0d, expected %0d", e, f_gen(h), generation));
        generation = f_gen(h);
      end
      if (int'(f_tag(h)) >= table_depth) begin
        fail($sformatf("engine %0d request tag %0d out of range", e, f_tag(h)));
      end
      if (now < tag_free_after[e][f_tag(h)]) begin
        fail($sformatf("engine %0d reused tag %0d inside its quarantine", e, f_tag(h)));
      end
      if (f_status(h)) fail($sformatf("engine %0d request with status bit set", e));

      foreach (outstanding[e][i]) begin
        rae_command o;
        o = outstanding[e][i];
        if (o.sent && !o.responded && !o.errored && !o.done && o.tag == int'(f_tag(h))) begin
          fail($sformatf("engine %0d tag %0d used twice (%s)", e, f_tag(h), o.describe()));
        end
      end

      foreach (outstanding[e][i]) begin
        rae_command o;
        o = outstanding[e][i];
        if (c == null && !o.sent && !o.done && !o.local_target && o.op == f_op(h) && o.dest == f_dest(h) &&
            o.raddr == f_addr(h) && (o.op != OP_PUT && o.op != OP_GET || o.len == f_len(h))) begin
          c = o;
        end
      end
      // an entry can time out while its request still waits in the hub
      if (c == null) begin
        foreach (retired[e][i]) begin
          rae_command o;
          o = retired[e][i];
          if (c == null && o.op == f_op(h) && o.dest == f_dest(h) && o.raddr == f_addr(h)) c = o;
        end
        if (c != null) begin
          foreach (retired[e][i]) begin
            if (retired[e][i] == c) begin
              retired[e].delete(i);
              break;
            end
          end
          check_tag_order(e, c, int'(f_tag(h)));
          c.tag           = int'(f_tag(h));
          c.port_given_up = 1;
          return null;
        end
      end
      if (c == null) begin
        fail($sformatf("unexpected request at net_out: %s from %02h to %02h addr %04h len %0d tag %0d", op_name(f_op(h)),
                       f_source(h), f_dest(h), f_addr(h), f_len(h), f_tag(h)));
        return null;
      end

      check_tag_order(e, c, int'(f_tag(h)));

      // same destination and block only after the older entry has retired
      foreach (outstanding[e][i]) begin
        rae_command o;
        o = outstanding[e][i];
        if (o.seq < c.seq && o.op != OP_FENCE && !o.local_target && !o.done && o.dest == c.dest &&
            o.block() == c.block() && !o.responded && !o.errored) begin
          fail($sformatf("order: %s left before the older %s retired", c.describe(), o.describe()));
        end
      end

      // commands behind a fence wait until its counter is zero
      foreach (outstanding[e][i]) begin
        rae_command f;
        f = outstanding[e][i];
        if (f.op == OP_FENCE && f.seq < c.seq && !f.done) begin
          foreach (outstanding[e][j]) begin
            rae_command o;
            o = outstanding[e][j];
            if (o.seq < f.seq && o.op != OP_FENCE && o.counter == f.counter && !o.done && !o.local_target &&
                !o.responded && !o.errored) begin
              fail($sformatf("fence: %s passed the fence id %0d while %s was open", c.describe(), f.id, o.describe()));
            end
          end
        end
      end

      if (p.flit.size() != flits_of(c.op, c.len)) begin
        fail($sformatf("%s: %0d flits, expected %0d", c.describe(), p.flit.size(), flits_of(c.op, c.len)));
      end else begin
        case (c.op)
          OP_PUT: begin
            for (int i = 0; i <= int'(c.len); i++) begin
              if (p.flit[1 + 2 * i][63:0] != c.put_lines[i][63:0] || p.flit[2 + 2 * i][63:0] != c.put_lines[i][127:64]) begin
                fail($sformatf("%s: put data of line %0d is %h_%h, expected %h", c.describe(), i,
                               p.flit[2 + 2 * i][63:0], p.flit[1 + 2 * i][63:0], c.put_lines[i]));
              end
            end
          end
          OP_FAA, OP_SWAP: begin
            if (p.flit[1][63:0] != c.operand) fail($sformatf("%s: operand %h", c.describe(), p.flit[1][63:0]));
          end
          OP_CAS: begin
            if (p.flit[1][63:0] != c.compare) fail($sformatf("%s: compare %h", c.describe(), p.flit[1][63:0]));
            if (p.flit[2][63:0] != c.operand) fail($sformatf("%s: swap %h", c.describe(), p.flit[2][63:0]));
          end
          default: ;
        endcase
      end

      // earliest cycle it could have left link_out, after the older entries to its block retired
      c.release_cycle = c.accept_cycle;
      foreach (outstanding[e][i]) begin
        rae_command o;
        o = outstanding[e][i];
        if (o.seq < c.seq && o.op != OP_FENCE && o.dest == c.dest && o.block() == c.block()) begin
          if (o.responded && o.respond_cycle > c.release_cycle) c.release_cycle = o.respond_cycle;
          if (o.errored && o.done_cycle > c.release_cycle) c.release_cycle = o.done_cycle;
        end
      end

      c.sent       = 1;
      c.sent_cycle = now;
      c.head_cycle = p.head_cycle;
      c.tag        = int'(f_tag(h));
      c.generation = f_gen(h);
      last_request = c;

      // Remote tile
      target = store_of(c.dest);
      line   = c.raddr[13:4];
      r      = new();
      case (c.op)
        OP_PUT: begin
          for (int i = 0; i <= int'(c.len); i++) mem.write(target, line + 10'(i), c.put_lines[i], 16'hFFFF);
          r.flit.push_back(head_flit(1, 1, f_source(h), OP_PUT_ACK, c.dest, f_tag(h), f_gen(h), c.raddr, 2'd0, 0));
        end
        OP_GET: begin
          r.flit.push_back(head_flit(1, 0, f_source(h), OP_GET_DATA, c.dest, f_tag(h), f_gen(h), c.raddr, c.len, 0));
          for (int i = 0; i <= int'(c.len); i++) begin
            line_t v;
            v = mem.read(target, line + 10'(i));
            r.flit.push_back(data_flit(1, 0, f_source(h), v[63:0]));
            r.flit.push_back(data_flit(1, i == int'(c.len), f_source(h), v[127:64]));
            mem.write(c.engine, c.laddr + 10'(i), v, 16'hFFFF);
          end
        end
        default: begin
          c.old_value = mem.atomic(target, c.raddr, c.op, c.operand, c.compare);
          c.old_known = 1;
          r.flit.push_back(head_flit(1, 0, f_source(h), OP_ATOMIC_DATA, c.dest, f_tag(h), f_gen(h), c.raddr, 0, 0));
          r.flit.push_back(data_flit(1, 1, f_source(h), c.old_value));
        end
      endcase
      return r;
    endfunction

    // Response to an engine request, tail handed to net_in
    function void response_delivered(bit [7:0] tile, int tag, longint now);
      int e;
      e = int'(tile[2:0]);
      foreach (outstanding[e][i]) begin
        rae_command o;
        o = outstanding[e][i];
        if (o.sent && !o.responded && !o.errored && !o.done && o.tag == tag) begin
          o.responded     = 1;
          o.respond_cycle = now;
          return;
        end
      end
    endfunction

    // An open request waits for this response
    function bit response_wanted(bit [7:0] tile, int tag);
      int e;
      e = int'(tile[2:0]);
      foreach (outstanding[e][i]) begin
        rae_command o;
        o = outstanding[e][i];
        if (o.sent && !o.responded && !o.errored && !o.done && o.tag == tag) return 1;
      end
      return 0;
    endfunction

    // Response that the mesh lost or that the bench withholds
    function void response_lost(bit [7:0] tile, int tag);
      int e;
      e = int'(tile[2:0]);
      foreach (outstanding[e][i]) begin
        rae_command o;
        o = outstanding[e][i];
        if (o.sent && !o.responded && !o.done && o.tag == tag) o.may_error = 1;
      end
    endfunction

    // Response that carries the error status
    function void response_error(bit [7:0] tile, int tag);
      int e;
      e = int'(tile[2:0]);
      foreach (outstanding[e][i]) begin
        rae_command o;
        o = outstanding[e][i];
        if (o.sent && !o.responded && !o.done && o.tag == tag) begin
          o.may_error    = 1;
          o.expect_error = 1;
        end
      end
    endfunction

    // Requests dropped inside the cluster while the link is down
    function void link_down(longint now);
      for (int e = 0; e < ENGINES; e++) begin
        foreach (outstanding[e][i]) begin
          if (!outstanding[e][i].local_target && !outstanding[e][i].responded) outstanding[e][i].may_error = 1;
        end
      end
    endfunction

    // Core completion
    function void completion(int e, bit [79:0] d, longint now);
      bit [7:0]   id;
      bit [1:0]   kind;
      bit [3:0]   counter;
      bit [63:0]  value;
      rae_command c;

      id      = d[71:64];
      kind    = d[73:72];
      counter = d[77:74];
      value   = d[63:0];
      c       = null;
      foreach (outstanding[e][i]) begin
        if (c == null && !outstanding[e][i].done && outstanding[e][i].id == id) c = outstanding[e][i];
      end
      if (c == null) begin
        fail($sformatf("engine %0d completion for unknown id %0d kind %0d value %h", e, id, kind, value));
        return;
      end
      if (d[79:78] != 0) fail($sformatf("engine %0d completion reserved bits set", e));
      if (counter != c.counter) fail($sformatf("%s: completion counter %0d", c.describe(), counter));
      if (c.expect_error && kind != CPL_ERROR) fail($sformatf("%s: error status answered with completion kind %0d", c.describe(), kind));

      case (kind)
        CPL_ATOMIC: begin
          if (!is_atomic(c.op)) begin
            fail($sformatf("%s: atomic completion", c.describe()));
          end else if (!c.local_target && !c.responded) begin
            fail($sformatf("%s: atomic completion before its response", c.describe()));
          end else if (c.old_known && value != c.old_value) begin
            fail($sformatf("%s: old value %h, expected %h", c.describe(), value, c.old_value));
          end
          finish(c, now);
        end
        CPL_FENCE: begin
          if (c.op != OP_FENCE) begin
            fail($sformatf("%s: fence completion", c.describe()));
          end else begin
            if (value != 0) fail($sformatf("%s: fence completion value %h", c.describe(), value));
            foreach (outstanding[e][i]) begin
              rae_command o;
              o = outstanding[e][i];
              if (o.seq < c.seq && o.op != OP_FENCE && o.counter == c.counter && !o.done) begin
                // completions of earlier operations on the counter come ahead of the fence's
                if (is_atomic(o.op)) begin
                  fail($sformatf("fence id %0d done ahead of the result of %s", c.id, o.describe()));
                end else if (o.expect_error || !o.local_target && !o.responded) begin
                  fail($sformatf("fence id %0d done while %s is still open", c.id, o.describe()));
                end
                finish(o, now);
              end
            end
          end
          finish(c, now);
        end
        CPL_ERROR: begin
          if (c.op == OP_FENCE) begin
            fail($sformatf("%s: error completion", c.describe()));
          end else if (!c.may_error) begin
            fail($sformatf("%s: unexpected error completion", c.describe()));
          end else if (value != 0) begin
            fail($sformatf("%s: error completion value %h", c.describe(), value));
          end
          // The age starts at allocation and again when the head leaves link_out, and
          // stands while the request waits for the link. A head that reached net_out left
          // link_out after its release and no later than the idle hub's latency before.
          if (check_timeout_window && !c.expect_error) begin
            if (now - c.accept_cycle < 2 * timeout_cycles) begin
              fail($sformatf("%s: timed out %0d cycles after acceptance, tick period %0d", c.describe(),
                             now - c.accept_cycle, timeout_cycles));
            end
            if (c.sent && now - c.release_cycle < 2 * timeout_cycles) begin
              fail($sformatf("%s: timed out %0d cycles after it was free to leave, tick period %0d", c.describe(),
                             now - c.release_cycle, timeout_cycles));
            end
            if (c.sent && now - (c.head_cycle - OUTBOUND_CYCLES) > 3 * timeout_cycles + 40) begin
              fail($sformatf("%s: timed out only %0d cycles after its head left link_out, tick period %0d", c.describe(),
                             now - (c.head_cycle - OUTBOUND_CYCLES), timeout_cycles));
            end
          end
          // a timed-out tag stays in quarantine for one tick period. Entries that expire
          // together are reported one after another, so the first report of a batch dates the tick.
          if (now - last_error_cycle[e] > timeout_cycles / 2) error_batch_start[e] = now;
          last_error_cycle[e] = now;
          if (c.sent && !c.expect_error && c.tag >= 0 && c.tag < TAG_SPAN) begin
            tag_free_after[e][c.tag] = error_batch_start[e] + timeout_cycles - 12;
          end
          c.errored = 1;
          if (c.responded) stale_extra++;
          if (!c.sent && !c.local_target) begin
            retired[e].push_back(c);
            if (retired[e].size() > 64) void'(retired[e].pop_front());
          end
          if (c.op == OP_GET) begin
            for (int i = 0; i <= int'(c.len); i++) mem.forget(e, c.laddr + 10'(i));
          end
          if (c.local_target) begin
            foreach (c.pin_store[i]) mem.forget(c.pin_store[i], 10'(c.pin_line[i]));
          end
          forget_behind(c);
          finish(c, now);
          c.tag_free_by = now + 2 * longint'(timeout_cycles) + 4;
        end
        default: begin
          fail($sformatf("%s: completion kind %0d", c.describe(), kind));
        end
      endcase
      prune(e);
    endfunction

    // Request from a remote tile into one of the engines, as the router sends it
    function rae_packet router_request(rae_packet p);
      flit_t     h;
      int        target;
      bit [9:0]  line;
      rae_packet r;
      int        k;

      h      = p.head();
      target = int'(f_dest(h)[2:0]);
      line   = f_addr(h)[13:4];
      r      = new();
      k      = int'({f_source(h), f_tag(h)});
      case (f_op(h))
        OP_PUT: begin
          for (int i = 0; i <= int'(f_len(h)); i++) begin
            overlap_write(target, line + 10'(i));
            mem.write(target, line + 10'(i), {p.flit[2 + 2 * i][63:0], p.flit[1 + 2 * i][63:0]}, 16'hFFFF);
            mem.pin(target, line + 10'(i));
            expected_pins[k].push_back(target * LINES + int'(line) + i);
          end
          r.flit.push_back(head_flit(1, 1, f_source(h), OP_PUT_ACK, f_dest(h), f_tag(h), f_gen(h), f_addr(h), 2'd0, 0));
        end
        OP_GET: begin
          r.flit.push_back(head_flit(1, 0, f_source(h), OP_GET_DATA, f_dest(h), f_tag(h), f_gen(h), f_addr(h), f_len(h), 0));
          for (int i = 0; i <= int'(f_len(h)); i++) begin
            line_t v;
            int    lk;
            if (!mem.known(target, line + 10'(i))) r.unknown = 1;
            // with a write from another source in flight, each line may come before or after it
            lk = mem.key(target, line + 10'(i));
            if (mem.pending.exists(lk) && mem.pending[lk] > 0) r.unknown_line[i] = 1;
            reading[lk].push_back(k * 4 + i);
            v = mem.read(target, line + 10'(i));
            r.flit.push_back(data_flit(1, 0, f_source(h), v[63:0]));
            r.flit.push_back(data_flit(1, i == int'(f_len(h)), f_source(h), v[127:64]));
          end
        end
        default: begin
          bit [63:0] compare;
          bit [63:0] operand;
          bit [63:0] old;
          compare = (f_op(h) == OP_CAS) ? p.flit[1][63:0] : 64'h0;
          operand = (f_op(h) == OP_CAS) ? p.flit[2][63:0] : p.flit[1][63:0];
          if (!mem.known(target, line)) r.unknown = 1;
          overlap_write(target, line);
          old = mem.atomic(target, f_addr(h), f_op(h), operand, compare);
          r.flit.push_back(head_flit(1, 0, f_source(h), OP_ATOMIC_DATA, f_dest(h), f_tag(h), f_gen(h), f_addr(h), 0, 0));
          r.flit.push_back(data_flit(1, 1, f_source(h), old));
          mem.pin(target, line);
          expected_pins[k].push_back(target * LINES + int'(line));
        end
      endcase
      // unknown data is not compared, only the framing
      expected[k] = r;
      return r;
    endfunction

    // A router write to a line that a GET in flight reads leaves that line of the GET free
    function void overlap_write(int target, bit [9:0] line);
      int lk;
      lk = mem.key(target, line);
      if (!reading.exists(lk)) return;
      foreach (reading[lk][i]) begin
        int gk;
        gk = reading[lk][i] / 4;
        if (expected.exists(gk)) expected[gk].unknown_line[reading[lk][i] % 4] = 1;
      end
    endfunction

    function void stop_reading(int k);
      int keep [$];
      foreach (reading[lk]) begin
        keep.delete();
        foreach (reading[lk][i]) if (reading[lk][i] / 4 != k) keep.push_back(reading[lk][i]);
        reading[lk] = keep;
      end
    endfunction

    function bit router_tag_busy(bit [7:0] source, bit [6:0] tag);
      return expected.exists(int'({source, tag}));
    endfunction

    function void drop_expected(int k, bit forget_lines);
      if (expected_pins.exists(k)) begin
        int pins [$];
        pins = expected_pins[k];
        foreach (pins[i]) begin
          mem.unpin(pins[i] / LINES, 10'(pins[i] % LINES));
          if (forget_lines) mem.forget(pins[i] / LINES, 10'(pins[i] % LINES));
        end
        expected_pins.delete(k);
      end
      if (expected.exists(k)) begin
        if (f_op(expected[k].head()) == OP_GET_DATA) stop_reading(k);
        expected.delete(k);
      end
    endfunction

    // Engine response to a router request, seen at net_out
    function void response_at_port(rae_packet p, longint now);
      flit_t     h;
      int        k;
      rae_packet x;

      h = p.head();
      k = int'({f_dest(h), f_tag(h)});
      if (!expected.exists(k)) begin
        fail($sformatf("unexpected response at net_out: %s from %02h to %02h tag %0d", op_name(f_op(h)), f_source(h),
                       f_dest(h), f_tag(h)));
        return;
      end
      x = expected[k];
      if (f_source(h) != f_source(x.head())) begin
        fail($sformatf("response %s to %02h tag %0d from tile %02h, request sent to %02h", op_name(f_op(h)), f_dest(h),
                       f_tag(h), f_source(h), f_source(x.head())));
      end
      if (f_op(h) != f_op(x.head()) || f_gen(h) != f_gen(x.head()) || f_status(h) != 0) begin
        fail($sformatf("response to %02h tag %0d: %s gen %0d status %0d, expected %s gen %0d", f_dest(h), f_tag(h),
                       op_name(f_op(h)), f_gen(h), f_status(h), op_name(f_op(x.head())), f_gen(x.head())));
      end else if (f_len(h) != f_len(x.head())) begin
        fail($sformatf("response %s to %02h tag %0d: length %0d, expected %0d", op_name(f_op(h)), f_dest(h), f_tag(h),
                       f_len(h), f_len(x.head())));
      end else if (p.flit.size() != x.flit.size()) begin
        fail($sformatf("response to %02h tag %0d: %0d flits, expected %0d", f_dest(h), f_tag(h), p.flit.size(), x.flit.size()));
      end else if (!x.unknown) begin
        for (int i = 1; i < p.flit.size(); i++) begin
          if (p.flit[i][63:0] != x.flit[i][63:0] && !(f_op(h) == OP_GET_DATA && x.unknown_line[(i - 1) / 2])) begin
            fail($sformatf("response %s from engine %0d addr %04h to %02h tag %0d: flit %0d is %h, expected %h",
                           op_name(f_op(h)), f_source(h)[2:0], f_addr(x.head()), f_dest(h), f_tag(h), i,
                           p.flit[i][63:0], x.flit[i][63:0]));
          end
        end
      end
      drop_expected(k, 0);
    endfunction

    // Core reset: the engines lose every entry. A local store keeps its lines, except those
    // that an operation in flight could still have been writing.
    function void core_reset();
      for (int e = 0; e < ENGINES; e++) begin
        retired[e].delete();
        foreach (outstanding[e][i]) begin
          rae_command c;
          c = outstanding[e][i];
          foreach (c.pin_store[j]) if (c.pin_store[j] < 256) mem.forget(c.pin_store[j], 10'(c.pin_line[j]));
          release_pins(c);
        end
        outstanding[e].delete();
        allocations[e].delete();
      end
      foreach (mem.pending[k]) begin
        if (mem.pending[k] > 0 && k < 256 * LINES) mem.forget(k / LINES, 10'(k % LINES));
      end
      expected.delete();
      expected_pins.delete();
      reading.delete();
      mem.clear_pins();
      generation_known = 0;
      for (int e = 0; e < ENGINES; e++) begin
        for (int t = 0; t < TAG_SPAN; t++) tag_free_after[e][t] = 0;
      end
    endfunction
  endclass

endpackage
