// ----------------------------------------------------------------------------
// rae_tb_stimulus.sv
// Random commands and router requests for the testbench
// ----------------------------------------------------------------------------

package rae_tb_stimulus;

  import rae_ref_model::*;

  // --------------------------------------------------------------------------
  // Local-store layout of the stimulus
  // --------------------------------------------------------------------------

  localparam int SOURCE_LAST   = 63;
  localparam int GET_FIRST     = 64;
  localparam int GET_LAST      = 191;
  localparam int PRIVATE_FIRST = 192;
  localparam int PRIVATE_LAST  = 223;
  localparam int LOOP_FIRST    = 512;
  localparam int LOOP_LINES    = 16;
  localparam int ROUTER_FIRST  = 896;
  localparam int ROUTER_LAST   = 1023;

  class rae_stimulus;
    rae_cluster_model model;
    rae_random        rng;
    bit [7:0]         enabled_mask;
    int               get_next [ENGINES];
    bit [7:0]         id_next [ENGINES];
    bit               id_queued [ENGINES][int];
    bit               router_busy [int];

    function new(rae_cluster_model model, rae_random rng);
      this.model   = model;
      this.rng     = rng;
      enabled_mask = 8'hFF;
      for (int e = 0; e < ENGINES; e++) begin
        get_next[e] = GET_FIRST;
        id_next[e]  = 8'(e * 17);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Command ids
    // ------------------------------------------------------------------------

    function bit [7:0] fresh_id(int e);
      bit used;
      for (int tries = 0; tries < 256; tries++) begin
        bit [7:0] candidate;
        candidate  = id_next[e];
        id_next[e] = id_next[e] + 1;
        used       = id_queued[e].exists(int'(candidate));
        foreach (model.outstanding[e][i]) begin
          if (!model.outstanding[e][i].done && model.outstanding[e][i].id == candidate) used = 1;
        end
        if (!used) begin
          id_queued[e][int'(candidate)] = 1;
          return candidate;
        end
      end
      model.fail("bench: no free command id");
      return 0;
    endfunction

    function void accepted(int e, bit [7:0] id);
      if (id_queued[e].exists(int'(id))) id_queued[e].delete(int'(id));
    endfunction

    function void flush();
      for (int e = 0; e < ENGINES; e++) begin
        id_queued[e].delete();
        get_next[e] = GET_FIRST;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Tiles
    // ------------------------------------------------------------------------

    function bit [7:0] remote_tile();
      bit [4:0] cluster;
      cluster = model.cluster_id + 5'(rng.range(1, 31));
      return {cluster, 3'(rng.range(0, 7))};
    endfunction

    function int pick_engine(bit [7:0] mask);
      int e;
      if (mask == 0) return 0;
      do e = rng.range(0, 7); while (!mask[e]);
      return e;
    endfunction

    // ------------------------------------------------------------------------
    // Core commands
    // ------------------------------------------------------------------------

    function rae_command fence(int e, int counter);
      rae_command f;
      f         = new();
      f.engine  = e;
      f.id      = fresh_id(e);
      f.op      = OP_FENCE;
      f.counter = 4'(counter);
      return f;
    endfunction

    function rae_command single_command(int e, bit [3:0] op, bit [7:0] dest, int line, bit [1:0] len, int laddr);
      rae_command c;
      c         = new();
      c.engine  = e;
      c.id      = fresh_id(e);
      c.op      = op;
      c.counter = 0;
      c.dest    = dest;
      c.raddr   = 14'(line << 4);
      c.len     = len;
      c.laddr   = 10'(laddr);
      c.operand = rng.next64();
      c.compare = rng.next64();
      return c;
    endfunction

    // One core command, loopback only at remote_percent 0 and remote only at 100
    function rae_command make_command(int e, int remote_percent, int fence_percent, int counters, int hot_blocks);
      rae_command c;
      int         pick;
      int         block;
      int         line;
      c         = new();
      c.engine  = e;
      c.id      = fresh_id(e);
      c.counter = 4'(rng.range(0, counters - 1));
      pick      = rng.range(0, 99);
      if (pick < fence_percent) begin
        c.op = OP_FENCE;
        return c;
      end
      pick = rng.range(0, 99);
      if (pick < 28) c.op = OP_PUT;
      else if (pick < 56) c.op = OP_GET;
      else if (pick < 76) c.op = OP_FAA;
      else if (pick < 88) c.op = OP_SWAP;
      else c.op = OP_CAS;
      if (c.op == OP_GET && get_next[e] + 4 > GET_LAST + 1) c.op = OP_PUT;

      if (rng.chance(remote_percent)) begin
        c.dest = remote_tile();
        if (hot_blocks > 0) c.dest[2:0] = 3'(rng.range(0, 1));
        block  = (hot_blocks > 0) ? 16 + rng.range(0, hot_blocks - 1) : rng.range(0, 255);
      end else begin
        c.dest = {model.cluster_id, 3'(pick_engine(enabled_mask))};
        block  = (LOOP_FIRST + e * LOOP_LINES) / 4 + rng.range(0, LOOP_LINES / 4 - 1);
      end
      c.len     = 2'(rng.range(0, 3));
      c.operand = rng.next64();
      if (c.op == OP_PUT || c.op == OP_GET) begin
        line    = block * 4 + rng.range(0, 3 - int'(c.len));
        c.raddr = 14'(line << 4);
        if (c.op == OP_PUT) begin
          c.laddr = 10'(rng.range(0, SOURCE_LAST - int'(c.len)));
        end else begin
          c.laddr     = 10'(get_next[e]);
          get_next[e] = get_next[e] + int'(c.len) + 1;
        end
      end else begin
        line    = block * 4 + rng.range(0, 3);
        c.raddr = 14'((line << 4) | (rng.range(0, 1) << 3));
        // atomics keep the drawn length, which the engine must ignore
        if (rng.chance(50)) begin
          line_t v;
          v         = model.mem.read(model.store_of(c.dest), c.raddr[13:4]);
          c.compare = c.raddr[3] ? v[127:64] : v[63:0];
        end else begin
          c.compare = rng.next64();
        end
      end
      return c;
    endfunction

    // ------------------------------------------------------------------------
    // Requests from remote tiles
    // ------------------------------------------------------------------------

    function rae_packet make_router_request(int e, bit [3:0] op, int line, bit [1:0] len, bit word, bit [63:0] operand,
                                            bit [63:0] compare);
      rae_packet p;
      bit [7:0]  source;
      bit [6:0]  tag;
      bit [7:0]  dest;
      bit [13:0] addr;
      bit [1:0]  generation;
      int        tries;
      p     = new();
      dest  = {model.cluster_id, 3'(e)};
      tries = 0;
      do begin
        source = remote_tile();
        tag    = 7'(rng.range(0, TABLE_DEPTH - 1));
        tries++;
      end while (router_busy.exists(int'({source, tag})) && tries < 1000);
      router_busy[int'({source, tag})] = 1;
      addr       = 14'((line << 4) | (int'(word) << 3));
      generation = 2'(rng.range(0, 3));
      case (op)
        OP_PUT: begin
          p.flit.push_back(head_flit(0, 0, dest, OP_PUT, source, tag, generation, addr, len, 0));
          for (int i = 0; i <= int'(len); i++) begin
            p.flit.push_back(data_flit(0, 0, dest, rng.next64()));
            p.flit.push_back(data_flit(0, i == int'(len), dest, rng.next64()));
          end
        end
        OP_GET: begin
          p.flit.push_back(head_flit(0, 1, dest, OP_GET, source, tag, generation, addr, len, 0));
        end
        OP_CAS: begin
          p.flit.push_back(head_flit(0, 0, dest, OP_CAS, source, tag, generation, addr, 0, 0));
          p.flit.push_back(data_flit(0, 0, dest, compare));
          p.flit.push_back(data_flit(0, 1, dest, operand));
        end
        default: begin
          p.flit.push_back(head_flit(0, 0, dest, op, source, tag, generation, addr, 0, 0));
          p.flit.push_back(data_flit(0, 1, dest, operand));
        end
      endcase
      return p;
    endfunction

    function rae_packet random_router_request(int e);
      bit [3:0]  op;
      int        pick;
      int        line;
      bit [1:0]  len;
      bit [63:0] compare;
      pick = rng.range(0, 99);
      if (pick < 25) op = OP_PUT;
      else if (pick < 50) op = OP_GET;
      else if (pick < 75) op = OP_FAA;
      else if (pick < 87) op = OP_SWAP;
      else op = OP_CAS;
      len  = 2'(rng.range(0, 3));
      line = (ROUTER_FIRST / 4 + rng.range(0, (ROUTER_LAST - ROUTER_FIRST + 1) / 4 - 1)) * 4;
      if (op == OP_PUT || op == OP_GET) begin
        line = line + rng.range(0, 3 - int'(len));
      end else begin
        line = line + rng.range(0, 3);
        len  = 0;
      end
      compare = rng.next64();
      if (rng.chance(50)) begin
        line_t v;
        v       = model.mem.read(e, 10'(line));
        compare = v[63:0];
      end
      return make_router_request(e, op, line, len, 0, rng.next64(), compare);
    endfunction

    // Packet addressed to another cluster, which the hub drops and counts
    function rae_packet foreign_packet(int e, bit [3:0] op);
      rae_packet p;
      bit [7:0]  dest;
      p = make_router_request(e, op, ROUTER_FIRST, 2'd1, 0, rng.next64(), rng.next64());
      router_busy.delete(int'({f_source(p.head()), f_tag(p.head())}));
      dest = {model.cluster_id + 5'd1, 3'(e)};
      foreach (p.flit[i]) p.flit[i][75:68] = dest;
      p.stale = 1;
      return p;
    endfunction
  endclass

endpackage
