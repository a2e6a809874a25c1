// ----------------------------------------------------------------------------
// rae_tb_tests.svh
// Test sequences of the cluster testbench
// ----------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // Shared steps
  // --------------------------------------------------------------------------

  // DROP_STALE counts every stale response since the last clear
  int stale_extra_base;

  task automatic clear_drop_stale();
    apb_write(REG_DROP_STALE, 0);
    stale_extra_base = model.stale_extra;
  endtask

  // Responses that reach an entry which has just timed out add to the count
  task automatic check_drop_stale(int expected, string what, bit at_most = 0);
    bit [31:0] value;
    int        low;
    int        high;
    // the count crosses to apb_pclk by handshake and may lag by 10 apb_pclk cycles
    clocks(200);
    apb_read(REG_DROP_STALE, value);
    low  = at_most ? 0 : expected;
    high = expected + model.stale_extra - stale_extra_base;
    if (int'(value[15:0]) < low || int'(value[15:0]) > high) begin
      fail($sformatf("%s: DROP_STALE %0d, expected %0d to %0d", what, value[15:0], low, high));
    end
  endtask

  task automatic release_held_as_stale();
    foreach (tx_queue[1][i]) begin
      tx_queue[1][i].held  = 0;
      tx_queue[1][i].stale = 1;
    end
  endtask

  task automatic wait_stale_sent(int target, int limit);
    int n;
    n = 0;
    while (stale_sent < target && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (stale_sent < target) fail($sformatf("router could not deliver %0d stale responses", target - stale_sent));
    clocks(60);
  endtask

  task automatic wait_sent(rae_command c, int limit);
    int n;
    n = 0;
    while (!c.sent && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (!c.sent) fail($sformatf("%s never reached net_out", c.describe()));
  endtask

  task automatic remote_mix(bit [7:0] mask, int count, int hot_blocks);
    for (int e = 0; e < engine_total; e++) begin
      if (mask[e]) begin
        for (int n = 0; n < count; n++) push_command(stim.make_command(e, 100, 0, COUNTERS, hot_blocks));
      end
    end
  endtask

  task automatic fence_all(bit [7:0] mask);
    for (int e = 0; e < engine_total; e++) if (mask[e]) push_fences(e, COUNTERS);
  endtask

  // --------------------------------------------------------------------------
  // Workload: throughput and latency figures, then every engine at once
  // --------------------------------------------------------------------------

  task automatic test_workload();
    longint    outbound [8];
    longint    inbound [8];
    real       faa [8];
    real       faa_same [8];
    longint    put_worst;
    longint    out_worst;
    longint    out_best;
    longint    in_worst;
    longint    in_best;
    real       faa_worst;
    real       faa_same_worst;
    rae_command c;
    rae_packet p;
    int        n_faa;
    longint    load_start;

    turnaround        = 3;
    cmd_gap_percent   = 0;
    ls_gap_percent    = 0;
    response_delay_max = 0;
    configure(5'd3, 8'hFF, 1024);
    init_stores(8'hFF);
    n_faa = 66;

    for (int e = 0; e < engine_total; e++) begin
      // 64-byte put to another cluster
      put_span[e] = 0;
      c = stim.single_command(e, OP_PUT, stim.remote_tile(), 64, 2'd3, 16);
      push_command(c);
      push_fences(e, 1);
      wait_quiet(2000, "put figure");

      // outbound: command handshake to head at net_out
      c = stim.single_command(e, OP_GET, stim.remote_tile(), 80, 2'd0, GET_FIRST + e);
      push_command(c);
      push_fences(e, 1);
      wait_quiet(2000, "outbound figure");
      // the request head is seen one edge after the net_out register loads it
      outbound[e] = last_request_head[e] - 1 - c.accept_cycle - ENGINE_ISSUE_CYCLES;

      // inbound: GET presented at net_in to GET_DATA head at net_out
      p = stim.make_router_request(e, OP_GET, ROUTER_FIRST, 2'd0, 0, 0, 0);
      router_send(p);
      wait_quiet(2000, "inbound figure");
      inbound[e] = last_get_data_head[e] - 1 - p.head_cycle - ENGINE_TURN_CYCLES - outbound[e];

      // fetch-and-add stream to distinct addresses
      atomic_heads.delete();
      atomic_engine = e;
      for (int i = 0; i < n_faa; i++) begin
        router_send(stim.make_router_request(e, OP_FAA, ROUTER_FIRST + i, 2'd0, i[0], rng.next64(), 0));
      end
      wait_quiet(4000, "fetch-and-add figure");
      if (atomic_heads.size() == n_faa) faa[e] = real'(atomic_heads[n_faa - 1] - atomic_heads[0]) / real'(n_faa - 1);
      else faa[e] = 99.0;

      // fetch-and-add stream to one address
      atomic_heads.delete();
      for (int i = 0; i < n_faa; i++) begin
        router_send(stim.make_router_request(e, OP_FAA, ROUTER_FIRST + 100, 2'd0, 1, rng.next64(), 0));
      end
      wait_quiet(4000, "same-address figure");
      if (atomic_heads.size() == n_faa) faa_same[e] = real'(atomic_heads[n_faa - 1] - atomic_heads[0]) / real'(n_faa - 1);
      else faa_same[e] = 99.0;
      atomic_engine = -1;

      $display("engine %0d: put %0d cycles, outbound %0d, inbound %0d, fetch-and-add %0.2f, same address %0.2f", e,
               put_span[e], outbound[e], inbound[e], faa[e], faa_same[e]);
    end

    put_worst      = 0;
    out_worst      = outbound[0];
    out_best       = outbound[0];
    in_worst       = inbound[0];
    in_best        = inbound[0];
    faa_worst      = 0.0;
    faa_same_worst = 0.0;
    for (int e = 0; e < engine_total; e++) begin
      if (put_span[e] > put_worst) put_worst = put_span[e];
      if (outbound[e] > out_worst) out_worst = outbound[e];
      if (outbound[e] < out_best) out_best = outbound[e];
      if (inbound[e] > in_worst) in_worst = inbound[e];
      if (inbound[e] < in_best) in_best = inbound[e];
      if (faa[e] > faa_worst) faa_worst = faa[e];
      if (faa_same[e] > faa_same_worst) faa_same_worst = faa_same[e];
    end
    $display("FIGURE put_cycles %0d", put_worst);
    $display("FIGURE faa_interval_cycles %0.2f", faa_worst);
    $display("FIGURE faa_same_address_interval_cycles %0.2f", faa_same_worst);
    $display("FIGURE outbound_latency_cycles %0d", out_worst);
    $display("FIGURE inbound_latency_cycles %0d", in_worst);
    $display("FIGURE latency_spread_cycles %0d", (out_worst - out_best > in_worst - in_best) ? out_worst - out_best :
                                                                                             in_worst - in_best);

    // every engine at once, for power
    response_delay_max = 6;
    load_start = cycle;
    traffic(8'hFF, 200, 400, 300, 50, 0);
    wait_quiet(40000, "workload");
    $display("all engines loaded from %0.1f ns to %0.1f ns", real'(load_start) * period_ns, real'(cycle) * period_ns);
    check_stores(8'hFF);
  endtask

  // --------------------------------------------------------------------------
  // Random traffic: puts, gets and atomics, remote and loopback, with ordering
  // --------------------------------------------------------------------------

  task automatic test_traffic();
    bit [31:0] value;
    int        foreign;

    configure(5'(rng.range(1, 30)), 8'hFF, 1024);
    init_stores(8'hFF);
    cpl_ready_percent    = 70;
    cmd_gap_percent      = 20;
    response_delay_max   = 40;
    error_status_percent = 4;
    stall_percent        = 5;

    for (int phase = 0; phase < 3; phase++) begin
      traffic(8'hFF, 50, 60, 80, 60, 3);
      wait_quiet(40000, "traffic phase");
      check_stores(8'hFF);
    end

    // a burst of loopback only, all engines
    error_status_percent = 0;
    traffic(8'hFF, 40, 0, 40, 0, 0);
    wait_quiet(40000, "loopback phase");
    check_stores(8'hFF);

    // flits for another cluster are dropped whole and counted
    apb_write(REG_DROP_NET, 0);
    apb_check(REG_DROP_NET, 0);
    foreign = 0;
    for (int e = 0; e < 8; e += 3) begin
      router_send(stim.foreign_packet(e, OP_PUT));
      router_send(stim.foreign_packet(e, OP_GET));
      foreign += 2;
    end
    router_send(stim.random_router_request(2), 20);
    wait_quiet(4000, "foreign packets");
    clocks(300);
    apb_read(REG_DROP_NET, value);
    if (value[15:0] != 16'(foreign)) fail($sformatf("DROP_NET %0d, expected %0d", value[15:0], foreign));
    check_stores(8'hFF);
  endtask

  // --------------------------------------------------------------------------
  // Atomics back to back on one line, from the router into one engine
  // --------------------------------------------------------------------------

  task automatic atomic_burst(int e, int line, int count, bit both_words);
    line_t     shadow;
    bit [63:0] old;
    bit [63:0] compare;
    bit [63:0] operand;
    bit [3:0]  op;
    bit        word;
    shadow = model.mem.read(e, 10'(line));
    for (int i = 0; i < count; i++) begin
      int pick;
      word    = both_words ? bit'(rng.range(0, 1)) : 1'b0;
      if (both_words && i < 8) word = i[0];
      pick    = rng.range(0, 99);
      op      = (pick < 45) ? OP_FAA : (pick < 70) ? OP_SWAP : OP_CAS;
      old     = word ? shadow[127:64] : shadow[63:0];
      operand = rng.next64();
      compare = rng.chance(60) ? old : rng.next64();
      if (word) shadow[127:64] = atomic_result(op, old, operand, compare);
      else      shadow[63:0]   = atomic_result(op, old, operand, compare);
      router_send(stim.make_router_request(e, op, line, 2'd0, word, operand, compare));
    end
  endtask

  // Router atomics on one word race a full-line core write of the line. The write may
  // take any place among the atomics, which keep their arrival order.
  task automatic atomic_write_race(int e, int line, int write_delay, int second_gap, bit [3:0] first_op);
    line_t     start;
    line_t     written;
    line_t     result;
    line_t     serial;
    bit [3:0]  op [2];
    bit [63:0] operand [2];
    bit [63:0] compare [2];
    int        key [2];
    int        count;
    bit        word;
    bit        found;
    rae_packet p;

    count = (second_gap >= 0) ? 2 : 1;
    word  = bit'(write_delay % 2);
    start = rng.line();
    ls_push(e, 1, line, start);
    wait_quiet(2000, "line ahead of a race");
    model.mem.loose[model.mem.key(e, 10'(line))] = 1;

    written = rng.line();
    for (int i = 0; i < count; i++) begin
      op[i]      = (i == 0) ? first_op : OP_FAA;
      operand[i] = rng.next64();
      compare[i] = word ? start[127:64] : start[63:0];
      p          = stim.make_router_request(e, op[i], line, 2'd0, word, operand[i], compare[i]);
      key[i]     = router_key(p);
      watch[key[i]] = 1;
      router_send(p, (i == 0) ? 2 : 2 + second_gap);
    end
    clocks(write_delay);
    ls_push(e, 1, line, written);
    wait_quiet(2000, "atomics and a core write on one line");
    ls_push(e, 0, line, '0);
    wait_quiet(2000, "line after a race");
    result = ls_seen[e][line];

    // the outcome must be one of the serial orders
    found = 0;
    for (int place = 0; place <= count && !found; place++) begin
      bit match;
      match  = 1;
      serial = start;
      for (int i = 0; i < count; i++) begin
        bit [63:0] value;
        if (i == place) serial = written;
        value = word ? serial[127:64] : serial[63:0];
        if (!watched.exists(key[i]) || watched[key[i]] != value) match = 0;
        if (word) serial[127:64] = atomic_result(op[i], value, operand[i], compare[i]);
        else      serial[63:0]   = atomic_result(op[i], value, operand[i], compare[i]);
      end
      if (place == count) serial = written;
      if (match && serial == result) found = 1;
    end
    if (!found) begin
      fail($sformatf("engine %0d line %0d: %s and a core write %0d cycles later fit no serial order (line %h)", e, line,
                     op_name(first_op), write_delay, result));
      for (int i = 0; i < count; i++) if (watched.exists(key[i])) $display("  atomic %0d returned %h", i, watched[key[i]]);
    end
    for (int i = 0; i < count; i++) begin
      watch.delete(key[i]);
      watched.delete(key[i]);
    end
    model.mem.loose.delete(model.mem.key(e, 10'(line)));
    model.mem.data[model.mem.key(e, 10'(line))] = result;
  endtask

  // --------------------------------------------------------------------------
  // Turns between the atomic unit and returning get data
  // --------------------------------------------------------------------------

  int turn_remote_line;

  // Get data for a line of engine e race a remote fetch-and-add on its low word,
  // which reaches net_in 'offset' cycles after the get data
  task automatic turn_race(int e, int line, int offset, output bit data_first);
    rae_command c;
    rae_packet  p;
    bit [7:0]   tile;
    line_t      previous;
    line_t      fetched;
    line_t      result;
    bit [63:0]  operand;
    bit [63:0]  old;
    longint     arrival;
    int         key;
    int         local_key;

    tile             = {model.cluster_id + 5'd1, 3'(e)};
    turn_remote_line = (turn_remote_line + 1) % LINES;
    previous         = model.mem.read(e, 10'(line));
    fetched          = model.mem.read(model.store_of(tile), 10'(turn_remote_line));
    local_key        = model.mem.key(e, 10'(line));
    model.mem.loose[local_key] = 1;

    // get, answered at a planned cycle
    c             = stim.single_command(e, OP_GET, tile, turn_remote_line, 2'd0, line);
    arrival       = cycle + 32;
    c.present_at  = cycle + 8;
    c.response_at = arrival;
    push_command(c);
    push_fences(e, 1);

    // fetch-and-add on the same line
    operand    = rng.next64();
    p          = stim.make_router_request(e, OP_FAA, line, 2'd0, 0, operand, 0);
    key        = router_key(p);
    watch[key] = 1;
    router_send(p, arrival + offset - cycle, 1);
    wait_quiet(2000, "get data and a fetch-and-add on one line");

    // order from the old value
    old        = watched.exists(key) ? watched[key] : ~previous[63:0];
    data_first = (old == fetched[63:0]);
    result     = fetched;
    if (data_first) begin
      result[63:0] = fetched[63:0] + operand;
    end else if (old != previous[63:0]) begin
      fail($sformatf("engine %0d line %0d: fetch-and-add returned %h, neither the old line (%h) nor the get data (%h)",
                     e, line, old, previous[63:0], fetched[63:0]));
    end
    watch.delete(key);
    watched.delete(key);
    model.mem.loose.delete(local_key);
    model.mem.data[local_key] = result;
  endtask

  // Where both want a bank in one cycle the winner alternates. The offset that
  // makes them meet is found on engine 0 and then raced on every bank.
  task automatic bank_turns();
    bit    data_first;
    bit    data_next;
    int    meet_offset;
    string winner;

    // offset at which the order changes from race to race
    meet_offset = 0;
    for (int offset = -4; offset <= 6; offset++) begin
      // both heads would need net_in in one cycle
      if (offset == 0) continue;
      turn_race(0, PRIVATE_FIRST, offset, data_first);
      turn_race(0, PRIVATE_FIRST, offset, data_next);
      if (data_first != data_next) begin
        if (meet_offset != 0) begin
          fail($sformatf("atomic unit and get data meet on a bank at offsets %0d and %0d", meet_offset, offset));
        end
        meet_offset = offset;
      end
    end
    $display("bank turns: fetch-and-add %0d cycles behind the get data", meet_offset);
    if (meet_offset == 0) begin
      fail("no offset at which the atomic unit and get data want a bank together");
      return;
    end

    // three races on each bank
    for (int e = 0; e < engine_total; e++) begin
      for (int b = 0; b < 4; b++) begin
        turn_race(e, PRIVATE_FIRST + b, meet_offset, data_first);
        for (int k = 0; k < 2; k++) begin
          turn_race(e, PRIVATE_FIRST + b, meet_offset, data_next);
          if (data_next == data_first) begin
            if (data_first) winner = "get data";
            else            winner = "the atomic unit";
            fail($sformatf("engine %0d bank %0d: %s won the bank twice in a row", e, b, winner));
          end
          data_first = data_next;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Several sources on one word, one line or one block
  // --------------------------------------------------------------------------

  // Atomics from three engines of the cluster and from the router on one word of a
  // target engine. The order between sources is free, so the returned values must
  // chain from the start value to the final word in one serial order.
  task automatic engines_on_one_word(int target, int line, bit word);
    line_t      start;
    line_t      result;
    bit [3:0]   op [$];
    bit [63:0]  operand [$];
    bit [63:0]  compare [$];
    int         key [$];
    bit         from_core [$];
    bit [63:0]  returned [$];
    bit         used [$];
    bit [63:0]  value;
    bit [63:0]  other;
    rae_command c;
    rae_packet  p;
    int         local_key;

    start = rng.line();
    ls_push(target, 1, line, start);
    wait_quiet(2000, "line ahead of atomics from several engines");
    local_key = model.mem.key(target, 10'(line));
    model.mem.loose[local_key] = 1;
    value = word ? start[127:64] : start[63:0];
    other = word ? start[63:0] : start[127:64];

    // four atomics from each of three engines, one CAS expecting the start value
    for (int s = 1; s <= 3; s++) begin
      int e;
      e = (target + s) % engine_total;
      for (int i = 0; i < 4; i++) begin
        bit [3:0] pick;
        pick = (i == 1) ? OP_SWAP : (i == 3 && s == 2) ? OP_CAS : OP_FAA;
        c = stim.single_command(e, pick, model.tile_of(target), line, 2'd0, 0);
        c.raddr[3] = word;
        c.counter  = 4'(i);
        if (pick == OP_CAS) c.compare = value;
        op.push_back(pick);
        operand.push_back(c.operand);
        compare.push_back(c.compare);
        key.push_back(e * 256 + int'(c.id));
        from_core.push_back(1);
        cpl_watch[e * 256 + int'(c.id)] = 1;
        push_command(c);
      end
    end

    // four fetch-and-adds from the router
    for (int i = 0; i < 4; i++) begin
      bit [63:0] addend;
      addend = rng.next64();
      p      = stim.make_router_request(target, OP_FAA, line, 2'd0, word, addend, 0);
      op.push_back(OP_FAA);
      operand.push_back(addend);
      compare.push_back(64'h0);
      key.push_back(router_key(p));
      from_core.push_back(0);
      watch[router_key(p)] = 1;
      router_send(p, 6 + 2 * i);
    end
    wait_quiet(4000, "atomics from several engines on one word");
    ls_push(target, 0, line, '0);
    wait_quiet(2000, "word after atomics from several engines");
    result = ls_seen[target][line];

    foreach (op[i]) begin
      bit seen;
      seen = from_core[i] ? cpl_watched.exists(key[i]) : watched.exists(key[i]);
      if (!seen) fail($sformatf("engine %0d line %0d: atomic %0d of the race returned nothing", target, line, i));
      returned.push_back(!seen ? ~value : from_core[i] ? cpl_watched[key[i]] : watched[key[i]]);
      used.push_back(0);
    end

    // Where two returned the same value, the one that left the word unchanged came first
    for (int n = 0; n < op.size(); n++) begin
      int pick;
      pick = -1;
      foreach (op[i]) begin
        if (pick < 0 && !used[i] && returned[i] == value && atomic_result(op[i], value, operand[i], compare[i]) == value) pick = i;
      end
      foreach (op[i]) if (pick < 0 && !used[i] && returned[i] == value) pick = i;
      if (pick < 0) begin
        fail($sformatf("engine %0d line %0d: atomics from several sources fit no serial order after %0d of %0d", target,
                       line, n, op.size()));
        foreach (op[i]) $display("  %s operand %h returned %h", op_name(op[i]), operand[i], returned[i]);
        break;
      end
      used[pick] = 1;
      value      = atomic_result(op[pick], value, operand[pick], compare[pick]);
    end
    if ((word ? result[127:64] : result[63:0]) != value) begin
      fail($sformatf("engine %0d line %0d: word %h after atomics from several sources, expected %h", target, line,
                     word ? result[127:64] : result[63:0], value));
    end
    if ((word ? result[63:0] : result[127:64]) != other) begin
      fail($sformatf("engine %0d line %0d: the other word changed under atomics from several sources", target, line));
    end

    foreach (key[i]) begin
      if (from_core[i]) begin
        cpl_watch.delete(key[i]);
        cpl_watched.delete(key[i]);
      end else begin
        watch.delete(key[i]);
        watched.delete(key[i]);
        watched_packet.delete(key[i]);
      end
    end
    model.mem.loose.delete(local_key);
    model.mem.data[local_key] = result;
  endtask

  int race_put_last;
  int race_core_last;

  // A one-line put from the router races a core read, a full-line core write and a
  // second read of the same line. Every read and the final line hold one whole version,
  // in one of the four serial orders.
  task automatic put_write_race(int e, int line, int delay);
    line_t     start;
    line_t     put_data;
    line_t     written;
    line_t     first;
    line_t     second;
    line_t     result;
    rae_packet p;
    int        local_key;
    int        trace_key;

    start = rng.line();
    ls_push(e, 1, line, start);
    wait_quiet(2000, "line ahead of a put race");
    local_key = model.mem.key(e, 10'(line));
    trace_key = e * LINES + line;
    model.mem.loose[local_key] = 1;

    p        = stim.make_router_request(e, OP_PUT, line, 2'd0, 0, 0, 0);
    put_data = {p.flit[2][63:0], p.flit[1][63:0]};
    written  = rng.line();
    router_send(p, 2);
    clocks(delay);
    read_trace.delete(trace_key);
    trace_reads = 1;
    ls_push(e, 0, line, '0);
    ls_push(e, 1, line, written);
    ls_push(e, 0, line, '0);
    wait_quiet(2000, "a put and core accesses on one line");
    ls_push(e, 0, line, '0);
    wait_quiet(2000, "line after a put race");
    trace_reads = 0;

    if (read_trace[trace_key].size() != 3) begin
      fail($sformatf("engine %0d line %0d: %0d reads traced in a put race, expected 3", e, line,
                     read_trace[trace_key].size()));
    end else begin
      first  = read_trace[trace_key][0];
      second = read_trace[trace_key][1];
      result = read_trace[trace_key][2];
      if (result == put_data) race_put_last++;
      else race_core_last++;
      if (!((first == put_data && second == written && result == written) ||
            (first == start && second == written && result == written) ||
            (first == start && second == put_data && result == put_data) ||
            (first == start && second == written && result == put_data))) begin
        fail($sformatf("engine %0d line %0d: put and core accesses %0d cycles apart fit no serial order", e, line, delay));
        $display("  start %h put %h core %h", start, put_data, written);
        $display("  reads %h %h, line %h", first, second, result);
      end
      model.mem.data[local_key] = result;
    end
    read_trace.delete(trace_key);
    model.mem.loose.delete(local_key);
  endtask

  int race_new_lines;

  // A four-line get from one remote source and a put to the same block from another,
  // 'gap' cycles behind it. Each line of the get data is the old or the new line whole.
  task automatic get_put_race(int e, int first_line, int gap);
    line_t     old [4];
    line_t     fresh [4];
    line_t     got;
    rae_packet get;
    rae_packet put;
    int        key;

    for (int l = 0; l < 4; l++) begin
      old[l] = rng.line();
      ls_push(e, 1, first_line + l, old[l]);
    end
    wait_quiet(2000, "block ahead of a get and a put");
    for (int l = 0; l < 4; l++) model.mem.loose[model.mem.key(e, 10'(first_line + l))] = 1;

    get = stim.make_router_request(e, OP_GET, first_line, 2'd3, 0, 0, 0);
    put = stim.make_router_request(e, OP_PUT, first_line, 2'd3, 0, 0, 0);
    for (int l = 0; l < 4; l++) fresh[l] = {put.flit[2 + 2 * l][63:0], put.flit[1 + 2 * l][63:0]};
    key        = router_key(get);
    watch[key] = 1;
    router_send(get, 2);
    router_send(put, 2 + gap);
    wait_quiet(2000, "a get and a put on one block");
    for (int l = 0; l < 4; l++) ls_push(e, 0, first_line + l, '0);
    wait_quiet(2000, "block after a get and a put");

    if (!watched_packet.exists(key) || watched_packet[key].flit.size() != 9) begin
      fail($sformatf("engine %0d line %0d: get data of the race missing", e, first_line));
    end else begin
      for (int l = 0; l < 4; l++) begin
        got = {watched_packet[key].flit[2 + 2 * l][63:0], watched_packet[key].flit[1 + 2 * l][63:0]};
        if (got == fresh[l]) race_new_lines++;
        if (got != old[l] && got != fresh[l]) begin
          fail($sformatf("engine %0d line %0d: get data %h with a put %0d cycles behind, neither old %h nor new %h", e,
                         first_line + l, got, gap, old[l], fresh[l]));
        end
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (ls_seen[e][first_line + l] != fresh[l]) begin
        fail($sformatf("engine %0d line %0d: %h after a get and a put, expected the put's %h", e, first_line + l,
                       ls_seen[e][first_line + l], fresh[l]));
      end
      model.mem.loose.delete(model.mem.key(e, 10'(first_line + l)));
      model.mem.data[model.mem.key(e, 10'(first_line + l))] = fresh[l];
    end
    watch.delete(key);
    watched.delete(key);
    watched_packet.delete(key);
  endtask

  int same_edge_puts;

  // A core write to a put's source line, presented 'gap' cycles ahead of the put
  // command. The put carries the write if the write was accepted no later than the
  // command, and either version otherwise.
  task automatic put_after_core_write(int e, int gap, bit partial);
    int         source;
    int         target;
    int         dest_line;
    int         dest_key;
    line_t      old;
    line_t      data;
    line_t      merged;
    line_t      got;
    bit [15:0]  strb;
    longint     write_cycle;
    rae_command c;

    source    = SOURCE_LAST - (gap % 8);
    target    = (e + 1) % engine_total;
    dest_line = LOOP_FIRST + e * LOOP_LINES + (gap % 4);
    old       = rng.line();
    ls_push(e, 1, source, old);
    wait_quiet(2000, "source line ahead of a put");

    data = rng.line();
    strb = partial ? (16'(rng.next64()) & 16'h7FFE) | 16'h0100 : 16'hFFFF;
    for (int b = 0; b < 16; b++) merged[8 * b +: 8] = strb[b] ? data[8 * b +: 8] : old[8 * b +: 8];
    dest_key = model.mem.key(target, 10'(dest_line));
    model.mem.loose[dest_key] = 1;
    c = stim.single_command(e, OP_PUT, model.tile_of(target), dest_line, 2'd0, source);
    ls_push(e, 1, source, data, strb);
    clocks(gap);
    push_command(c);
    push_fences(e, 1);
    wait_quiet(2000, "a put behind a core write of its source");
    write_cycle = last_write_cycle[e * LINES + source];
    ls_push(target, 0, dest_line, '0);
    wait_quiet(2000, "line written by the put");
    got = ls_seen[target][dest_line];

    if (write_cycle <= c.accept_cycle) begin
      if (write_cycle == c.accept_cycle) same_edge_puts++;
      if (got != merged) begin
        fail($sformatf("engine %0d put of line %0d accepted %0d cycles after a %s core write carried %h, expected %h", e,
                       source, c.accept_cycle - write_cycle, partial ? "partial" : "full-line", got, merged));
      end
    end else if (got != merged && got != old) begin
      fail($sformatf("engine %0d put of line %0d carried %h, neither the old line nor the write", e, source, got));
    end
    model.mem.loose.delete(dest_key);
    model.mem.data[dest_key] = got;
  endtask

  int race_get_last;
  int race_write_last;

  // Get data returning into a local line race a full-line core write of it. The line
  // ends with one of them whole.
  task automatic get_data_write_race(int e, int line, int offset);
    rae_command c;
    bit [7:0]   tile;
    line_t      fetched;
    line_t      written;
    line_t      result;
    longint     arrival;
    int         local_key;

    tile             = {model.cluster_id + 5'd1, 3'(e)};
    turn_remote_line = (turn_remote_line + 1) % LINES;
    ls_push(e, 1, line, rng.line());
    wait_quiet(2000, "line ahead of get data and a core write");
    fetched   = model.mem.read(model.store_of(tile), 10'(turn_remote_line));
    written   = rng.line();
    local_key = model.mem.key(e, 10'(line));
    model.mem.loose[local_key] = 1;

    c             = stim.single_command(e, OP_GET, tile, turn_remote_line, 2'd0, line);
    arrival       = cycle + 32;
    c.present_at  = cycle + 8;
    c.response_at = arrival;
    push_command(c);
    push_fences(e, 1);
    clocks(int'(arrival - cycle) + offset);
    ls_push(e, 1, line, written);
    wait_quiet(2000, "get data and a core write on one line");
    ls_push(e, 0, line, '0);
    wait_quiet(2000, "line after get data and a core write");
    result = ls_seen[e][line];

    if (result == fetched) race_get_last++;
    else if (result == written) race_write_last++;
    else fail($sformatf("engine %0d line %0d: %h after get data and a core write, neither whole", e, line, result));
    model.mem.loose.delete(local_key);
    model.mem.data[local_key] = result;
  endtask

  task automatic test_atomics();
    int worst_before;

    configure(5'd9, 8'hFF, 1024);
    init_stores(8'hFF);
    response_delay_max = 0;
    bank_turns();

    for (int e = 0; e < engine_total; e++) begin
      // both words of one line, then one word, then two lines of one bank row
      atomic_burst(e, ROUTER_FIRST + 4, 24, 1);
      wait_quiet(4000, "atomics on both words");
      atomic_burst(e, ROUTER_FIRST + 8, 24, 0);
      wait_quiet(4000, "atomics on one word");
      for (int i = 0; i < 16; i++) begin
        router_send(stim.make_router_request(e, OP_FAA, ROUTER_FIRST + 12 + (i % 2) * 4, 2'd0, i[1], rng.next64(), 0));
      end
      wait_quiet(4000, "atomics on neighbouring rows");

      // partial core writes to the other word of a line under a fetch-and-add stream
      for (int i = 0; i < 24; i++) begin
        router_send(stim.make_router_request(e, OP_FAA, ROUTER_FIRST + 16, 2'd0, 0, rng.next64(), 0));
      end
      for (int i = 0; i < 12; i++) ls_push(e, 1, ROUTER_FIRST + 16, rng.line(), 16'(1 << (8 + (i % 8))));
      wait_quiet(4000, "partial writes beside atomics");
    end

    // every engine at once, mixed with puts and gets on the same lines
    for (int e = 0; e < engine_total; e++) begin
      atomic_burst(e, ROUTER_FIRST + 20, 16, 1);
      router_send(stim.make_router_request(e, OP_PUT, ROUTER_FIRST + 20, 2'd0, 0, 0, 0));
      atomic_burst(e, ROUTER_FIRST + 20, 16, 1);
      router_send(stim.make_router_request(e, OP_GET, ROUTER_FIRST + 20, 2'd1, 0, 0, 0));
    end
    wait_quiet(8000, "atomics on all engines");

    // atomics with gets and puts of the same lines right behind them
    for (int e = 0; e < engine_total; e++) begin
      for (int i = 0; i < 48; i++) begin
        int pick;
        pick = rng.range(0, 9);
        if (pick < 5) begin
          router_send(stim.make_router_request(e, OP_FAA, ROUTER_FIRST + 48 + 4 * (i % 2), 2'd0, i[2], rng.next64(), 0));
        end else if (pick < 8) begin
          router_send(stim.make_router_request(e, OP_GET, ROUTER_FIRST + 48 + 4 * (i % 2), 2'd0, 0, 0, 0));
        end else begin
          router_send(stim.make_router_request(e, OP_PUT, ROUTER_FIRST + 48 + 4 * (i % 2), 2'd0, 0, 0, 0));
        end
      end
      if (e % 2 == 0) begin
        for (int i = 0; i < 30; i++) ls_push(e, i % 2, PRIVATE_FIRST + 4 * (i % 8), rng.line());
      end
    end
    wait_quiet(8000, "atomics with gets and puts behind them");

    // the core keeps its share of a bank that a stream of remote atomics uses
    ls_gap_percent = 0;
    ls_wait_limit  = 4;
    for (int e = 0; e < engine_total; e += 3) begin
      worst_before  = ls_wait_worst;
      ls_wait_worst = 0;
      for (int i = 0; i < 64; i++) begin
        router_send(stim.make_router_request(e, OP_FAA, ROUTER_FIRST + 4 * (i % 8), 2'd0, i[3], rng.next64(), 0));
        if (i % 8 == 3) router_send(stim.make_router_request(e, OP_GET, ROUTER_FIRST + 64 + 4 * (i % 16), 2'd3, 0, 0, 0));
      end
      for (int i = 0; i < 40; i++) begin
        int pick;
        pick = rng.range(0, 2);
        if (pick == 0) ls_push(e, 0, PRIVATE_FIRST + 4 * rng.range(0, 7), '0);
        else if (pick == 1) ls_push(e, 1, PRIVATE_FIRST + 4 * rng.range(0, 7), rng.line());
        else ls_push(e, 1, PRIVATE_FIRST + 4 * rng.range(0, 7), rng.line(), 16'(rng.next64()));
      end
      wait_quiet(4000, "core accesses beside an atomic stream");

      // A core that has waited less than two cycles leaves the atomic unit its reads, so
      // under a steady stream some core request is accepted only in its fourth cycle.
      if (ls_wait_worst != ls_wait_limit - 1) begin
        fail($sformatf("engine %0d: core waited at most %0d cycles beside an atomic stream, expected %0d", e,
                       ls_wait_worst, ls_wait_limit - 1));
      end
      if (worst_before > ls_wait_worst) ls_wait_worst = worst_before;

      // remote gets whose line reads meet the core and the atomic unit on every bank
      for (int i = 0; i < 32; i++) begin
        router_send(stim.make_router_request(e, OP_GET, ROUTER_FIRST + 64 + 4 * (i % 16), 2'd3, 0, 0, 0));
        router_send(stim.make_router_request(e, OP_FAA, ROUTER_FIRST + 1 + (i % 4) + 4 * (i % 8), 2'd0, i[2],
                                             rng.next64(), 0));
        if (i == 16) for (int k = 0; k < 60; k++) ls_push(e, k % 3 == 0, PRIVATE_FIRST + rng.range(0, 31), rng.line());
      end
      wait_quiet(4000, "remote gets beside atomics and core accesses");
    end
    ls_wait_limit = 8;

    // full-line core accesses while remote gets and puts wait for the banks
    ls_gap_percent = 0;
    for (int e = 0; e < engine_total; e++) begin
      for (int i = 0; i < 12; i++) begin
        router_send(stim.make_router_request(e, (i % 3 == 2) ? OP_PUT : OP_GET, ROUTER_FIRST + 64 + 4 * i, 2'd3, 0, 0, 0));
      end
      for (int i = 0; i < 80; i++) ls_push(e, i % 4 == 0, PRIVATE_FIRST + rng.range(0, 31), rng.line());
      clocks(12);
      ls_streak_check = 1;
      wait_quiet(4000, "core accesses beside remote gets and puts");
      ls_streak_check = 0;
    end

    // a core write right behind an atomic, and between two atomics on one word
    for (int delay = 0; delay < 20; delay++) begin
      for (int gap = -1; gap < 10; gap += 2) begin
        atomic_write_race((delay + gap + 1) % 8, ROUTER_FIRST + 40 + 4 * (delay % 4), delay, gap,
                          (gap < 0 && delay % 3 == 1) ? OP_SWAP : (gap < 0 && delay % 3 == 2) ? OP_CAS : OP_FAA);
      end
    end

    // atomics of four sources on one word of every engine
    cmd_gap_percent = 0;
    for (int e = 0; e < engine_total; e++) engines_on_one_word(e, ROUTER_FIRST + 104 + (e % 4), e[0]);
    cmd_gap_percent = 10;

    // a router put against core reads and a write of one line, at every delay
    race_put_last  = 0;
    race_core_last = 0;
    for (int delay = 0; delay < 24; delay++) put_write_race(delay % 8, ROUTER_FIRST + 108 + (delay % 4), delay);
    $display("put races: put last %0d times, core write last %0d times", race_put_last, race_core_last);
    if (race_put_last == 0 || race_core_last == 0) fail("put races never changed order over the delays");

    // a router get and a put from another source on one block, at every gap
    race_new_lines = 0;
    for (int gap = 0; gap < 16; gap++) get_put_race(gap % 8, ROUTER_FIRST + 112 + 4 * (gap % 2), gap);
    $display("get and put races: %0d of 64 lines read after the put", race_new_lines);

    // get data against a core write of the same local line
    race_get_last   = 0;
    race_write_last = 0;
    for (int offset = -2; offset < 14; offset++) get_data_write_race((offset + 2) % 8, PRIVATE_FIRST + 24 + (offset & 3), offset);
    $display("get data races: get data last %0d times, core write last %0d times", race_get_last, race_write_last);
    if (race_get_last == 0 || race_write_last == 0) fail("get data races never changed order over the offsets");

    // core writes, full and partial, right ahead of a put of the same line
    cmd_gap_percent = 0;
    same_edge_puts  = 0;
    for (int e = 0; e < engine_total; e++) begin
      for (int gap = 0; gap < 3; gap++) put_after_core_write(e, gap, bit'((e + gap) % 2));
    end
    cmd_gap_percent = 10;
    $display("puts accepted with a core write of their source: %0d", same_edge_puts);
    if (same_edge_puts == 0) fail("no put was accepted at the edge of a core write of its source");
    ls_gap_percent = 20;

    // loopback atomics from every core, each to its own lines
    traffic(8'hFF, 40, 0, 0, 0, 0);
    wait_quiet(20000, "loopback atomics");
    atomics_behind_held_completions();
    length_fields();
    check_stores(8'hFF);
  endtask

  // Router puts of 1 to 4 lines into every engine, each acknowledged with length 0, and
  // atomics to another cluster whose commands carry an unused length of 1 to 3
  task automatic length_fields();
    for (int e = 0; e < engine_total; e++) begin
      for (int lines = 1; lines <= 4; lines++) begin
        router_send(stim.make_router_request(e, OP_PUT, ROUTER_FIRST + 120, 2'(lines - 1), 0, 0, 0));
      end
      for (int n = 0; n < 3; n++) begin
        push_command(stim.single_command(e, OP_FAA + 4'(n), stim.remote_tile(), rng.range(0, 1023), 2'(1 + (e + n) % 3),
                                         0));
      end
      push_fences(e, 1);
    end
    wait_quiet(4000, "length fields");
  endtask

  // The core holds its completions, so each engine issues three atomics and the rest wait
  task automatic atomics_behind_held_completions();
    rae_command list [8][$];
    rae_command c;
    int         sent;

    cpl_ready_percent = 0;
    for (int e = 0; e < engine_total; e++) begin
      for (int i = 0; i < 10; i++) begin
        c = stim.single_command(e, (i % 3 == 2) ? OP_SWAP : OP_FAA, stim.remote_tile(), 4 * i + 1, 2'd0, 0);
        c.counter = 4'(i % COUNTERS);
        push_command(c);
        list[e].push_back(c);
      end
    end
    clocks(800);
    for (int e = 0; e < engine_total; e++) begin
      sent = 0;
      foreach (list[e][i]) if (list[e][i].sent) sent++;
      if (sent != 3) begin
        fail($sformatf("engine %0d sent %0d atomics while its completion queue was held, expected 3", e, sent));
      end
    end
    cpl_ready_percent = 100;
    for (int e = 0; e < engine_total; e++) push_fences(e, COUNTERS);
    wait_quiet(4000, "atomics behind held completions");
  endtask

  // --------------------------------------------------------------------------
  // Back-pressure with the slowest router turnaround
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    turnaround         = 3;
    cmd_gap_percent    = 0;
    response_delay_max = 0;
    configure(5'd17, 8'hFF, 1024);
    init_stores(8'hFF);

    // throughput at the slowest turnaround, one engine at a time
    for (int e = 0; e < 8; e += 7) begin
      rae_command c;
      c = stim.single_command(e, OP_PUT, stim.remote_tile(), 128, 2'd3, 32);
      push_command(c);
      push_fences(e, 1);
      wait_quiet(2000, "put at turnaround 3");
      atomic_heads.delete();
      atomic_engine = e;
      for (int i = 0; i < 66; i++) router_send(stim.make_router_request(e, OP_FAA, ROUTER_FIRST + i, 2'd0, 0, rng.next64(), 0));
      wait_quiet(4000, "fetch-and-add at turnaround 3");
      if (atomic_heads.size() == 66) begin
        $display("engine %0d at turnaround 3: put %0d cycles, fetch-and-add interval %0.2f", e, put_span[e],
                 real'(atomic_heads[65] - atomic_heads[0]) / 65.0);
      end
      atomic_engine = -1;
    end

    // responses back up into the engines while the router stops draining
    for (int e = 0; e < 8; e++) begin
      stall_left = 400;
      for (int i = 0; i < 24; i++) begin
        router_send(stim.make_router_request(e, OP_FAA, ROUTER_FIRST + 4 * (i % 4), 2'd0, i[2], rng.next64(), 0));
      end
      for (int i = 0; i < 40; i++) begin
        router_send(stim.make_router_request(e, (i % 5 == 4) ? OP_GET : (i % 5 == 3) ? OP_CAS : OP_FAA,
                                             ROUTER_FIRST + 4 * (i % 4), (i % 5 == 4) ? 2'd3 : 2'd0, i[2], rng.next64(),
                                             rng.next64()));
      end
      // gets with an atomic and a put on the same block right behind them
      for (int i = 0; i < 6; i++) begin
        router_send(stim.make_router_request(e, OP_GET, ROUTER_FIRST + 32 + 4 * i, 2'd3, 0, 0, 0));
        router_send(stim.make_router_request(e, OP_FAA, ROUTER_FIRST + 33 + 4 * i, 2'd0, i[0], rng.next64(), 0));
        router_send(stim.make_router_request(e, OP_PUT, ROUTER_FIRST + 34 + 4 * i, 2'd1, 0, 0, 0));
      end
      wait_quiet(4000, "atomics while the router stops draining");
    end

    // router slow to drain: credits come back late and in bursts
    stall_percent      = 25;
    cpl_ready_percent  = 60;
    response_delay_max = 20;
    for (int phase = 0; phase < 2; phase++) begin
      remote_mix(8'hFF, 40, 0);
      fence_all(8'hFF);
      for (int n = 0; n < 120; n++) router_send(stim.random_router_request(stim.pick_engine(8'hFF)), rng.range(0, 200));
      wait_quiet(40000, "back-pressure phase");
    end
    stall_percent = 0;
    traffic(8'hFF, 40, 60, 40, 80, 2);
    wait_quiet(40000, "back-pressure mixed");
    check_stores(8'hFF);
  endtask

  // --------------------------------------------------------------------------
  // A put issued while the engine serves remote gets
  // --------------------------------------------------------------------------

  task automatic test_put_during_gets();
    cmd_gap_percent    = 0;
    response_delay_max = 0;
    configure(5'd21, 8'hFF, 1024);
    init_stores(8'hFF);
    r3_check = 1;

    for (int e = 0; e < engine_total; e++) begin
      for (int i = 0; i < 12; i++) router_send(stim.make_router_request(e, OP_GET, ROUTER_FIRST + 4 * i, 2'd3, 0, 0, 0));
      clocks(12 + e);
      put_span[e] = 0;
      push_command(stim.single_command(e, OP_PUT, stim.remote_tile(), 128 + e * 8, 2'd3, 40));
      clocks(5);
      push_command(stim.single_command(e, OP_PUT, stim.remote_tile(), 132 + e * 8, 2'd3, 48));
      push_command(stim.single_command(e, OP_GET, stim.remote_tile(), 140 + e * 8, 2'd3, GET_FIRST));
      push_fences(e, 1);
      wait_quiet(4000, "put during gets");
      if (put_span[e] != 9) fail($sformatf("engine %0d put took %0d cycles at net_out while serving gets", e, put_span[e]));
    end
    r3_check = 0;
    check_stores(8'hFF);
  endtask

  // --------------------------------------------------------------------------
  // APB registers and the configuration reload
  // --------------------------------------------------------------------------

  task automatic test_registers();
    bit [31:0] value;
    bit        refused;
    rae_packet p;
    int        n;

    // reset values
    apb_check(REG_ID, ID_VALUE);
    apb_check(REG_CLUSTER_ID, 0);
    apb_check(REG_ENGINE_ENABLE, 0);
    apb_check(REG_TIMEOUT, 1024);
    apb_check(REG_DROP_NET, 0);
    apb_check(REG_DROP_STALE, 0);
    apb_write(REG_TIMEOUT, 16);
    model.timeout_cycles = 16;
    clocks(300);
    // both resets at power-up: the generation comes out as 1
    apb_check(REG_STATUS, 32'h0000_0017, 32'h0000_0037);

    // engines stay closed until they are enabled, and the hub drops requests for them
    stim.enabled_mask             = 8'h00;
    check_served_after_ready = 1;
    model.cluster_id         = 0;
    for (int e = 0; e < engine_total; e++) push_fences(e, 1);
    p = stim.make_router_request(2, OP_GET, ROUTER_FIRST, 2'd0, 0, 0, 0);
    router_send(p);
    router_send(stim.make_router_request(6, OP_PUT, ROUTER_FIRST, 2'd3, 0, 0, 0));
    clocks(600);
    for (int e = 0; e < engine_total; e++) begin
      if (cmd_queue[e].size() == 0) fail($sformatf("engine %0d accepted a command while disabled", e));
    end
    apb_write(REG_ENGINE_ENABLE, 32'h0000_0004);
    stim.enabled_mask = 8'h04;
    n            = 0;
    while (cmd_queue[2].size() > 0 && n < 8000) begin
      @(posedge clk);
      n++;
    end
    if (cmd_queue[2].size() > 0) fail("engine 2 not ready after it was enabled");
    router_send(stim.make_router_request(2, OP_GET, ROUTER_FIRST + 4, 2'd1, 0, 0, 0));
    clocks(200);
    for (int e = 0; e < engine_total; e++) begin
      if (e != 2 && cmd_queue[e].size() == 0) fail($sformatf("engine %0d accepted a command while disabled", e));
    end

    // cluster id is refused while an engine is enabled
    apb_write(REG_CLUSTER_ID, 32'h0000_0011, 1);
    apb_check(REG_CLUSTER_ID, 0);

    // read and write
    apb_write(REG_ENGINE_ENABLE, 32'hFFFF_FFFF);
    apb_check(REG_ENGINE_ENABLE, 32'h0000_00FF);
    stim.enabled_mask = 8'hFF;
    wait_quiet(4000, "engines enabled");
    apb_write(REG_ENGINE_ENABLE, 32'h0000_00A5);
    apb_check(REG_ENGINE_ENABLE, 32'h0000_00A5);
    apb_write(REG_ENGINE_ENABLE, 0);
    apb_write(REG_CLUSTER_ID, 32'hFFFF_FFFF);
    apb_check(REG_CLUSTER_ID, 32'h0000_001F);
    apb_write(REG_CLUSTER_ID, 32'h0000_0015);
    apb_check(REG_CLUSTER_ID, 32'h0000_0015);
    apb_write(REG_TIMEOUT, 32'h0000_0005);
    apb_check(REG_TIMEOUT, 32'h0000_0010);
    apb_write(REG_TIMEOUT, 32'h000A_BCDE);
    apb_check(REG_TIMEOUT, 32'h0000_BCDE);
    apb_write(REG_TIMEOUT, 32'h0000_0400);
    apb_check(REG_TIMEOUT, 32'h0000_0400);

    // writes to read-only registers are ignored without error
    apb_write(REG_ID, 32'h0);
    apb_check(REG_ID, ID_VALUE);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_check(REG_STATUS, 32'h0000_0017, 32'hFFFF_FFFF);

    // unmapped offsets
    apb_read(12'h01C, value, 1);
    if (value != 0) fail($sformatf("unmapped offset read %h", value));
    apb_read(12'h020, value, 1);
    apb_read(12'h400, value, 1);
    apb_read(12'hFFC, value, 1);
    if (value != 0) fail($sformatf("unmapped offset read %h", value));
    apb_write(12'h01C, 32'h1234_5678, 1);
    apb_write(12'h800, 32'h1234_5678, 1);

    // link state in STATUS
    router_up_q = 0;
    clocks(200);
    apb_check(REG_STATUS, 32'h0000_0000, 32'h0000_0004);
    router_up_q = 1;
    clocks(200);
    apb_check(REG_STATUS, 32'h0000_0007, 32'h0000_0007);

    // cluster 0x15 from here
    check_served_after_ready = 0;
    forget_lost();
    configure(5'h15, 8'hFF, 1024);
    init_stores(8'hFF);

    // DROP_NET counts packets for another cluster and clears on a write
    for (int e = 0; e < 3; e++) router_send(stim.foreign_packet(e, OP_PUT));
    router_send(stim.foreign_packet(5, OP_FAA));
    wait_quiet(4000, "foreign packets");
    clocks(300);
    apb_check(REG_DROP_NET, 4, 32'h0000_FFFF);
    apb_write(REG_DROP_NET, 32'h0);
    apb_check(REG_DROP_NET, 0);

    // a short burst with the new id
    traffic(8'hFF, 30, 30, 30, 50, 0);
    wait_quiet(20000, "traffic after configuration");
    check_stores(8'hFF);

    enable_change_in_traffic();
    timeout_change_in_flight();
  endtask

  // Engines 4 to 7 are disabled and enabled again while their commands and remote
  // requests are in flight
  task automatic enable_change_in_traffic();
    int         waiting;
    int         queued;
    int         beat;
    int         key [$];
    longint     written;
    rae_packet  p;

    traffic(8'hFF, 30, 30, 30, 50, 0);
    clocks(40);
    apb_write(REG_ENGINE_ENABLE, 32'h0000_000F);
    // reload within 2 apb_pclk cycles, then three clk registers to core_cmd_ready
    clocks(24);
    closed_mask = 8'hF0;
    for (int e = 4; e < 8; e++) begin
      p = stim.make_router_request(e, (e % 2) ? OP_GET : OP_FAA, ROUTER_FIRST + 4 * e, 2'd1, 0, rng.next64(), 0);
      key.push_back(router_key(p));
      watch[router_key(p)] = 1;
      router_send(p, 4);
    end

    // Accepted commands finish and remote requests are served while the engines are
    // disabled. A successful loopback put or get shows only through a later fence.
    for (int n = 0; n < 4000; n++) begin
      waiting = 0;
      for (int e = 4; e < 8; e++) begin
        foreach (model.outstanding[e][i]) begin
          rae_command o;
          o = model.outstanding[e][i];
          // a CAS cut between its beats waits for its compare beat
          if (cmd_beat[e] == 1 && o == cmd_queue[e][0]) continue;
          if (o.op == OP_FENCE || is_atomic(o.op) || !o.local_target && !o.responded) waiting++;
        end
      end
      foreach (key[i]) if (!watched.exists(key[i])) waiting++;
      if (waiting == 0) break;
      @(posedge clk);
    end
    if (waiting != 0) fail($sformatf("%0d commands or remote requests of disabled engines still waiting", waiting));
    for (int e = 4; e < 8; e++) begin
      if (cmd_queue[e].size() == 0) fail($sformatf("bench: engine %0d had no command waiting while disabled", e));
    end
    clocks(100);

    // Enabled again with no second quiet period, so the first waiting beat is taken
    // within the same 24 cycles as the disable. The rest of the queue waits on fences
    // and remote responses at no set rate, but a quiet period would stop it for
    // 6 x TIMEOUT cycles, so it must be empty within TIMEOUT cycles (1024).
    apb_write(REG_ENGINE_ENABLE, 32'h0000_00FF);
    closed_mask = 8'h00;
    written     = cycle;
    queued      = cmd_queue[4].size();
    beat        = cmd_beat[4];
    while (cmd_queue[4].size() == queued && cmd_beat[4] == beat && cycle < written + 24) @(posedge clk);
    if (cmd_queue[4].size() == queued && cmd_beat[4] == beat) begin
      fail("engine 4 took no command within 24 cycles of being enabled again");
    end else begin
      $display("engine 4 took its first command %0d cycles after being enabled again", cycle - written);
    end

    while (cmd_queue[4].size() > 0 && cycle < written + 1024) @(posedge clk);
    if (cmd_queue[4].size() > 0) begin
      fail($sformatf("engine 4 still had %0d of %0d commands waiting 1024 cycles after being enabled again",
                     cmd_queue[4].size(), queued));
    end else begin
      $display("engine 4 took its %0d waiting commands in %0d cycles", queued, cycle - written);
    end
    wait_quiet(20000, "traffic after an enable change");
    foreach (key[i]) begin
      watch.delete(key[i]);
      watched.delete(key[i]);
      watched_packet.delete(key[i]);
    end
    check_stores(8'hFF);
  endtask

  // TIMEOUT drops from 1024 to 16 while requests wait for responses that never come.
  // The tick count runs on, so the period under way ends at once and each entry then
  // ends in error within three periods of 16.
  task automatic timeout_change_in_flight();
    rae_command list [$];
    rae_command c;
    longint     written;
    int         waiting;

    hold_responses = 1;
    for (int e = 0; e < engine_total; e++) begin
      for (int i = 0; i < 3; i++) begin
        c = stim.single_command(e, (i == 1) ? OP_FAA : OP_GET, stim.remote_tile(), 8 * i + e, 2'd0, GET_FIRST + i);
        c.counter = 4'(i);
        push_command(c);
        list.push_back(c);
      end
    end
    foreach (list[i]) wait_sent(list[i], 2000);
    hold_responses = 0;
    clocks(100);
    foreach (list[i]) if (list[i].done) fail($sformatf("%s ended before the TIMEOUT change", list[i].describe()));

    apb_write(REG_TIMEOUT, 16);
    model.timeout_cycles = 16;
    written = cycle;
    do begin
      waiting = 0;
      foreach (list[i]) if (!list[i].done) waiting++;
      if (waiting > 0) @(posedge clk);
    end while (waiting > 0 && cycle < written + 2000);
    foreach (list[i]) begin
      if (!list[i].errored) fail($sformatf("%s did not end in error after the TIMEOUT change", list[i].describe()));
    end
    // reload 20, period under way 16, three periods 48, queueing of the error completions
    if (cycle > written + 110) fail($sformatf("entries ended %0d cycles after TIMEOUT fell to 16", cycle - written));
    $display("entries ended %0d cycles after TIMEOUT fell to 16", cycle - written);
    fence_all(8'hFF);
    wait_quiet(4000, "after the TIMEOUT change");
  endtask

  // --------------------------------------------------------------------------
  // Entry timeout and stale responses
  // --------------------------------------------------------------------------

  // Engine 7 is never enabled after the reset, so the hub drops every packet for it
  task automatic never_enabled_engine();
    rae_command lost [$];
    line_t      saved [int];
    bit [3:0]   op;

    configure(5'd6, 8'h7F, 64);
    init_stores(8'hFF);
    for (int l = LOOP_FIRST; l < LOOP_FIRST + 8 * LOOP_LINES; l++) saved[l] = model.mem.read(7, 10'(l));
    for (int l = ROUTER_FIRST; l <= ROUTER_LAST; l++) saved[l] = model.mem.read(7, 10'(l));
    apb_write(REG_DROP_STALE, 0);
    apb_write(REG_DROP_NET, 0);

    // requests for engine 7 from the router and from every other engine, mixed with traffic
    for (int i = 0; i < 6; i++) begin
      op = (i % 3 == 0) ? OP_PUT : (i % 3 == 1) ? OP_GET : OP_FAA;
      router_send(stim.make_router_request(7, op, ROUTER_FIRST + 8 * i, (op == OP_FAA) ? 2'd0 : 2'd3, 0, rng.next64(),
                                           0), 4 * i);
    end
    for (int e = 0; e < 7; e++) begin
      for (int i = 0; i < 3; i++) begin
        rae_command c;
        op = (i == 0) ? OP_PUT : (i == 1) ? OP_GET : OP_FAA;
        c  = stim.single_command(e, op, model.tile_of(7), LOOP_FIRST + e * LOOP_LINES + 4 * i,
                                 (op == OP_FAA) ? 2'd0 : 2'd3, (op == OP_GET) ? GET_LAST - 3 : 4 * i);
        c.may_error    = 1;
        c.expect_error = 1;
        push_command(c);
        lost.push_back(c);
      end
      push_fences(e, 1);
    end
    traffic(8'h7F, 16, 30, 10, 50, 0);
    wait_quiet(8000, "requests for a disabled engine");
    forget_lost();
    foreach (lost[i]) if (!lost[i].errored) fail($sformatf("%s: no error completion", lost[i].describe()));
    if (engine_ready_seen[7]) fail("engine 7 ready although never enabled");

    // nothing reached engine 7, and the hub counted none of the drops
    apb_check(REG_DROP_STALE, 0);
    apb_check(REG_DROP_NET, 0);
    foreach (saved[l]) model.mem.data[model.mem.key(7, 10'(l))] = saved[l];
    check_stores(8'hFF);
  endtask

  // A response whose entry times out after its head and before its data
  task automatic timeout_inside_response();
    rae_command c;
    line_t      pattern [8][4];

    for (int e = 0; e < engine_total; e++) begin
      for (int l = 0; l < 4; l++) begin
        pattern[e][l] = rng.line();
        ls_push(e, 1, GET_LAST - 7 + l, pattern[e][l]);
      end
    end
    wait_quiet(2000, "pattern ahead of paused responses");
    clear_drop_stale();

    // the router holds the data of each response for longer than three tick periods
    pause_responses = 4 * model.timeout_cycles;
    for (int e = 0; e < engine_total; e++) begin
      for (int k = 0; k < 2; k++) begin
        c = stim.single_command(e, (k == 0) ? OP_GET : OP_FAA, stim.remote_tile(), 240 + 4 * k, (k == 0) ? 2'd3 : 2'd0,
                                GET_LAST - 7);
        c.may_error = 1;
        push_command(c);
        push_fences(e, 1);
        wait_quiet(4000, "response paused after its head");
        if (!c.errored) fail($sformatf("%s: no error completion after its entry timed out", c.describe()));
      end
    end
    pause_responses = 0;
    check_drop_stale(16, "data of responses after a timeout", 1);

    // the counter went back to zero once: a new request and its fence complete in order
    for (int e = 0; e < engine_total; e++) begin
      push_command(stim.single_command(e, OP_PUT, stim.remote_tile(), 248, 2'd3, 0));
      push_fences(e, 1);
    end
    wait_quiet(4000, "requests after paused responses");
    for (int e = 0; e < engine_total; e++) begin
      for (int l = 0; l < 4; l++) model.mem.data[model.mem.key(e, 10'(GET_LAST - 7 + l))] = pattern[e][l];
    end
    check_stores(8'hFF);
  endtask

  // Times of the whole-table cases are given for 48 entries
  function automatic int table_cycles(int cycles);
    return cycles * engine_tags / 48;
  endfunction

  // The requests of each engine took every tag once
  task automatic check_tags_used(rae_command list [8][$], string what);
    bit used [int];
    for (int e = 0; e < engine_total; e++) begin
      used.delete();
      foreach (list[e][j]) used[list[e][j].tag] = 1;
      if (used.size() != engine_tags) fail($sformatf("engine %0d: %0d tags of %0d %s", e, used.size(), engine_tags, what));
    end
  endtask

  task automatic wait_all_sent(rae_command list [8][$], int limit);
    bit waiting;
    int n;
    n = 0;
    do begin
      @(posedge clk);
      n++;
      waiting = 0;
      for (int e = 0; e < engine_total; e++) foreach (list[e][j]) if (!list[e][j].sent) waiting = 1;
    end while (waiting && n < limit);
    if (waiting) fail("not every tag was in use at once");
  endtask

  // Every tag of every engine holds back a later request to its own block. Responses
  // come back in request order and spaced apart, so each later request waits in turn.
  task automatic every_tag_holds();
    rae_command first [8][$];
    rae_command second [8][$];
    rae_command c;
    bit [7:0]   dest;

    configure(5'd6, 8'hFF, table_cycles(2048));
    init_stores(8'hFF);
    response_delay_max = 0;
    response_spacing   = 64;
    for (int e = 0; e < engine_total; e++) begin
      response_next[e] = cycle + table_cycles(1200) + 8 * e;
      dest = stim.remote_tile();
      for (int j = 0; j < engine_tags; j++) begin
        c = stim.single_command(e, OP_PUT, dest, 4 * j + 1, 2'd0, j % (SOURCE_LAST + 1));
        push_command(c);
        first[e].push_back(c);
      end
      foreach (first[e][j]) begin
        c = stim.single_command(e, OP_PUT, dest, 4 * j + 1, 2'd0, j % (SOURCE_LAST + 1));
        push_command(c);
        second[e].push_back(c);
      end
      push_fences(e, 1);
    end

    // later responses come at once, so that each waiting request finds a free tag
    wait_all_sent(first, table_cycles(2000));
    response_spacing = 0;
    wait_quiet(8000, "every tag holding a request");
    check_tags_used(first, "holding a request");
    check_stores(8'hFF);
  endtask

  // Every tag of every engine times out, and a second request waits for each
  task automatic every_tag_times_out();
    rae_command first [8][$];
    rae_command c;

    configure(5'd6, 8'hFF, 1024);
    init_stores(8'hFF);
    response_delay_max = 0;
    drop_responses     = 1;
    for (int e = 0; e < engine_total; e++) begin
      for (int j = 0; j < engine_tags; j++) begin
        c = stim.single_command(e, (j % (engine_tags / 3) == 5) ? OP_FAA : OP_GET, stim.remote_tile(), 4 * j, 2'd0,
                                GET_FIRST + j);
        c.counter = 4'(j % 4);
        push_command(c);
        first[e].push_back(c);
      end
    end

    // all tags are in use before the first of them times out
    wait_all_sent(first, 2000);

    // the second requests keep their tags until all of them are out, so every tag is taken again
    drop_responses   = 0;
    response_spacing = 2;
    for (int e = 0; e < engine_total; e++) begin
      response_next[e] = cycle + 4000;
      for (int j = 0; j < engine_tags; j++) begin
        push_command(stim.single_command(e, OP_PUT, stim.remote_tile(), 4 * j, 2'd0, j % (SOURCE_LAST + 1)));
      end
      push_fences(e, 4);
    end
    wait_quiet(12000, "every tag timing out");
    response_spacing = 0;
    for (int e = 0; e < engine_total; e++) begin
      foreach (first[e][j]) if (!first[e][j].errored) fail($sformatf("%s: no timeout", first[e][j].describe()));
    end
    check_tags_used(first, "timing out");
    check_stores(8'hFF);
  endtask

  // Every tag of one parity times out while the tags beside it retire and are taken
  // again by loopback traffic, which keeps retiring through the ticks that age them.
  task automatic alternate_tags_time_out(int parity);
    rae_command first [8][$];
    rae_command c;
    bit         expired [int];
    int         gets;

    // A get takes the lowest free tag, which is often one that a response has just
    // freed, so the gets outnumber the table by two thirds to reach its top.
    gets               = engine_tags * 5 / 3;
    response_delay_max = 0;
    drop_tag_parity    = parity;
    for (int e = 0; e < engine_total; e++) begin
      for (int j = 0; j < gets; j++) begin
        c = stim.single_command(e, OP_GET, stim.remote_tile(), 4 * j + 2, 2'd0,
                                GET_FIRST + j % (GET_LAST - GET_FIRST + 1));
        c.counter = 4'(j % COUNTERS);
        push_command(c);
        first[e].push_back(c);
      end
      stim.get_next[e] = GET_FIRST + gets;
    end
    wait_all_sent(first, 2000);
    model.check_timeout_window = 1;
    for (int k = 0; k < 3 * model.timeout_cycles / 64; k++) begin
      for (int e = 0; e < engine_total; e++) begin
        for (int n = 0; n < 3; n++) push_command(stim.make_command(e, 0, 0, COUNTERS, 0));
      end
      clocks(64);
    end
    for (int e = 0; e < engine_total; e++) push_fences(e, COUNTERS);
    wait_quiet(6 * model.timeout_cycles, "every other tag timing out");
    model.check_timeout_window = 0;
    drop_tag_parity            = -1;
    for (int e = 0; e < engine_total; e++) begin
      expired.delete();
      foreach (first[e][j]) begin
        if (first[e][j].tag % 2 == parity) begin
          if (!first[e][j].errored) fail($sformatf("%s: no timeout", first[e][j].describe()));
          expired[first[e][j].tag] = 1;
        end else if (first[e][j].errored) begin
          fail($sformatf("%s: timed out", first[e][j].describe()));
        end
      end
      if (expired.size() != engine_tags / 2) begin
        fail($sformatf("engine %0d: %0d tags of %0d timed out", e, expired.size(), engine_tags / 2));
      end
    end
    clocks(model.timeout_cycles + 16);
  endtask

  // Every tag of every engine answers with the error status and is free again at once
  task automatic every_tag_fails();
    rae_command first [8][$];
    rae_command c;

    response_delay_max   = 0;
    response_spacing     = 4;
    error_status_percent = 100;
    for (int e = 0; e < engine_total; e++) begin
      response_next[e] = cycle + table_cycles(1200);
      for (int j = 0; j < engine_tags; j++) begin
        c = stim.single_command(e, OP_PUT, stim.remote_tile(), 4 * j + 3, 2'd0, j % (SOURCE_LAST + 1));
        c.counter = 4'(j % COUNTERS);
        push_command(c);
        first[e].push_back(c);
      end
      push_fences(e, COUNTERS);
    end
    wait_all_sent(first, table_cycles(2000));

    // error completions follow the responses well ahead of any timeout
    wait_quiet(table_cycles(1500), "error status on every tag");
    error_status_percent = 0;
    response_spacing     = 0;
    for (int e = 0; e < engine_total; e++) begin
      foreach (first[e][j]) if (!first[e][j].errored) fail($sformatf("%s: no error completion", first[e][j].describe()));
    end
    check_tags_used(first, "answering with an error");
  endtask

  // --------------------------------------------------------------------------
  // Responses on the expiry tick
  // --------------------------------------------------------------------------

  // Expiry timing, probed on engine 0: a put presented tie_turn plus n ticks past
  // tie_grid expires on the tick that a response driven at tie_grid + tie_offset
  // plus n + 1 ticks just beats.
  longint     tie_grid;
  int         tie_offset;
  int         tie_turn;
  int         tie_block [8];
  bit         tie_covered [8][int];
  rae_command tie_on_tick [8][$];
  rae_command tie_retaken [8][$];
  rae_command tie_late [8][$];
  rae_command tie_retiring [8][$];

  // Response cycle that lands on the expiry tick of a put presented at 'present'
  function automatic longint tie_of(longint present);
    longint tick;
    longint n;
    tick = longint'(model.timeout_cycles);
    n    = present - tie_grid - longint'(tie_turn);
    n    = (n >= 0) ? n / tick : -((tick - 1 - n) / tick);
    return tie_grid + tick * (n + 1) + longint'(tie_offset);
  endfunction

  // First cycle from 'earliest' on that lies 'phase' cycles into a presentation period
  function automatic longint tie_slot(longint earliest, int phase);
    longint tick;
    longint n;
    tick = longint'(model.timeout_cycles);
    n    = earliest - tie_grid - longint'(tie_turn) - longint'(phase);
    n    = (n <= 0) ? 0 : (n + tick - 1) / tick;
    return tie_grid + longint'(tie_turn) + longint'(phase) + tick * n;
  endfunction

  // One-line put to a block of its own, which the match array never holds
  function automatic rae_command tie_put(int e, longint present);
    rae_command c;
    c = stim.single_command(e, OP_PUT, {model.cluster_id + 5'd1, 3'(e)}, 4 * tie_block[e], 2'd0,
                            rng.range(0, SOURCE_LAST));
    tie_block[e] = (tie_block[e] + 1) % 256;
    c.present_at = present;
    return c;
  endfunction

  function automatic rae_command tie_late_put(int e, longint present, int after);
    rae_command c;
    c             = tie_put(e, present);
    c.response_at = tie_of(present) + longint'(after);
    c.may_error   = 1;
    tie_late[e].push_back(c);
    return c;
  endfunction

  task automatic tie_probe(longint present, longint response, output bit errored);
    rae_command c;
    c             = tie_put(0, present);
    c.response_at = response;
    c.may_error   = 1;
    push_command(c);
    while (cycle < response + 3 * model.timeout_cycles) @(posedge clk);
    errored = c.errored;
  endtask

  task automatic calibrate_expiry_tick();
    bit errored;
    int lo;
    int hi;
    int mid;

    // latest response that beats the expiry
    tie_grid = cycle + 16;
    tie_turn = 0;
    lo       = 12;
    hi       = 12 + 4 * model.timeout_cycles;
    while (hi - lo > 1) begin
      longint present;
      mid     = (lo + hi) / 2;
      present = tie_slot(cycle + 8, 0);
      tie_probe(present, present + mid, errored);
      if (errored) hi = mid;
      else         lo = mid;
    end
    tie_offset = lo;

    // presentation phase that moves the expiry to the next tick
    lo = 0;
    hi = model.timeout_cycles;
    while (hi - lo > 1) begin
      longint present;
      mid     = (lo + hi) / 2;
      present = tie_slot(cycle + 8, 0);
      tie_probe(present + mid, present + tie_offset + 1, errored);
      if (errored) lo = mid;
      else         hi = mid;
    end
    tie_turn = hi;

    $display("expiry tick: response offset %0d, presentation turn %0d", tie_offset, tie_turn);
    if (tie_offset <= 12 || tie_offset >= 12 + 4 * model.timeout_cycles - 1) begin
      fail($sformatf("bench: response offset %0d on the expiry tick out of range", tie_offset));
    end
  endtask

  // Free list back to tag 0. A put that took tag 0 leaves tag 1 next, so a second
  // one follows. Engines go 16 cycles apart, since puts queued at net_out would
  // outlast the shortest timeout.
  task automatic free_list_from_zero();
    rae_command first [8];
    longint     start;

    start = cycle + 8;
    for (int e = 0; e < engine_total; e++) begin
      first[e] = tie_put(e, start + 16 * e);
      push_command(first[e]);
      push_fences(e, 1);
    end
    wait_quiet(2000, "free list from tag 0");

    start = cycle + 8;
    for (int e = 0; e < engine_total; e++) begin
      if (first[e].tag == 0) begin
        push_command(tie_put(e, start + 16 * e));
        push_fences(e, 1);
      end
    end
    wait_quiet(2000, "free list from tag 0");
  endtask

  // Each step gives the lowest free tag a put answered on its expiry tick, then a
  // late put to the next tag and another to the first tag again. Expired tags stay
  // taken behind the held completions, so the steps walk up the table. Engines
  // answer on ticks of their own and late answers come 5, 10 or 13 cycles after a
  // tick, so no two planned heads need net_in in one cycle.
  task automatic tie_pass(bit odd);
    longint     tick;
    longint     start;
    longint     present;
    longint     next;
    rae_command c;
    int         steps;

    tick  = longint'(model.timeout_cycles);
    steps = engine_tags / 2;
    start = tie_slot(cycle + 64, 8);
    for (int e = 0; e < engine_total; e++) begin
      present = start + tick * longint'(e + 8);
      if (odd) push_command(tie_late_put(e, present - tick, 13));
      for (int k = 0; k < steps; k++) begin
        c             = tie_put(e, present);
        c.response_at = tie_of(present);
        push_command(c);
        tie_on_tick[e].push_back(c);

        next = tie_slot(c.response_at + 24, 8);
        if (!(odd && k == steps - 1)) push_command(tie_late_put(e, next, 5));
        c = tie_late_put(e, next + tick, 10);
        push_command(c);
        tie_retaken[e].push_back(c);
        present = present + 8 * tick;
      end
    end
    while (cycle < present) @(posedge clk);
  endtask

  task automatic every_tag_meets_its_expiry_tick();
    bit [31:0] value;
    int        late;

    configure(5'd6, 8'hFF, 16);
    response_delay_max = 0;
    cmd_gap_percent    = 0;
    for (int e = 0; e < engine_total; e++) begin
      tie_block[e] = 0;
      tie_covered[e].delete();
    end
    calibrate_expiry_tick();

    // even tags, then odd tags behind one late put
    for (int pass = 0; pass < 2; pass++) begin
      clocks(3 * model.timeout_cycles);
      free_list_from_zero();
      clear_drop_stale();

      // four held fence completions fill the completion queue
      cpl_ready_percent = 0;
      for (int e = 0; e < engine_total; e++) begin
        for (int k = COUNTERS - 4; k < COUNTERS; k++) push_command(stim.fence(e, k));
      end
      clocks(64);

      tie_pass(bit'(pass));
      cpl_ready_percent = 100;
      fence_all(8'hFF);
      wait_quiet(8000, "responses on the expiry tick");

      // tags, late errors and stale drops
      late = 0;
      for (int e = 0; e < engine_total; e++) begin
        foreach (tie_on_tick[e][k]) begin
          if (tie_retaken[e][k].tag != tie_on_tick[e][k].tag) begin
            fail($sformatf("engine %0d gave tag %0d, not the lowest free tag %0d, to the put after a retire", e,
                           tie_retaken[e][k].tag, tie_on_tick[e][k].tag));
          end
          tie_covered[e][tie_on_tick[e][k].tag] = 1;
        end
        foreach (tie_late[e][k]) begin
          if (!tie_late[e][k].errored) begin
            fail($sformatf("%s: tag %0d answered after its expiry tick, and no error completion",
                           tie_late[e][k].describe(), tie_late[e][k].tag));
          end
        end
        late += tie_late[e].size();
        tie_on_tick[e].delete();
        tie_retaken[e].delete();
        tie_late[e].delete();
      end
      clocks(200);
      apb_read(REG_DROP_STALE, value);
      if (int'(value[15:0]) != late) fail($sformatf("DROP_STALE %0d after %0d late responses", value[15:0], late));
    end

    for (int e = 0; e < engine_total; e++) begin
      if (tie_covered[e].size() != engine_tags) begin
        fail($sformatf("engine %0d: %0d tags of %0d answered on their expiry tick", e, tie_covered[e].size(),
                       engine_tags));
      end
    end
  endtask

  // One-line get to a block of its own, answered 'after' cycles past the expiry tick
  function automatic rae_command tie_late_get(int e, longint present, int after);
    rae_command c;
    c = stim.single_command(e, OP_GET, {model.cluster_id + 5'd1, 3'(e)}, 4 * tie_block[e], 2'd0,
                            GET_FIRST + tie_block[e] % (GET_LAST - GET_FIRST + 1));
    tie_block[e]  = (tie_block[e] + 1) % 256;
    c.present_at  = present;
    c.response_at = tie_of(present) + longint'(after);
    c.may_error   = 1;
    tie_late[e].push_back(c);
    return c;
  endfunction

  // One presentation period of engine e from 'opening': gets three cycles apart from
  // phase 1, then a put that retires on the tick on which they expire. Their responses
  // come 4, 8 and 12 cycles after the put's, all ahead of the next tick.
  task automatic tie_beside(int e, longint opening, int gets);
    rae_command c;
    for (int k = 0; k < gets; k++) push_command(tie_late_get(e, opening + longint'(1 + 3 * k), 4 + 4 * k));
    c             = tie_put(e, opening + longint'(1 + 3 * gets));
    c.response_at = tie_of(opening);
    push_command(c);
    repeat (gets) tie_retiring[e].push_back(c);
  endtask

  // Every tag expires on a tick on which a put to another tag retires at the sink, and
  // its late response must still be dropped as stale. Expired tags stay taken behind
  // the held completions, so the rounds walk up the table three tags at a time. The
  // put of the last round keeps its tag until the completions drain, so a final round
  // expires that tag.
  task automatic every_tag_expires_as_another_retires();
    bit [31:0] value;
    longint    tick;
    longint    start;
    longint    last;
    int        free_tags;
    int        gets;
    int        round;
    int        late;

    tick = longint'(model.timeout_cycles);
    for (int e = 0; e < engine_total; e++) tie_covered[e].delete();
    clocks(3 * model.timeout_cycles);
    free_list_from_zero();
    clear_drop_stale();

    // held fences fill the completion queue
    cpl_ready_percent = 0;
    for (int e = 0; e < engine_total; e++) begin
      for (int k = COUNTERS - 4; k < COUNTERS; k++) push_command(stim.fence(e, k));
    end
    clocks(64);

    // rounds up the table, each engine on a tick of its own
    start     = tie_slot(cycle + 64, 0);
    free_tags = engine_tags;
    round     = 0;
    while (free_tags > 1) begin
      gets = (free_tags > 3) ? 3 : free_tags - 1;
      for (int e = 0; e < engine_total; e++) tie_beside(e, start + tick * longint'(8 * round + e), gets);
      free_tags -= gets;
      round++;
    end

    // Wait for the last puts to retire before the completions drain: a tag that an
    // error report freed first would be the next tag instead of the one left over.
    last = 0;
    for (int e = 0; e < engine_total; e++) begin
      foreach (tie_late[e][k]) if (tie_late[e][k].response_at > last) last = tie_late[e][k].response_at;
    end
    while (cycle < last + tick) @(posedge clk);
    cpl_ready_percent = 100;
    fence_all(8'hFF);
    wait_quiet(8000, "tags expiring beside a retire");

    // final round, after the quarantine
    clocks(2 * model.timeout_cycles);
    start = tie_slot(cycle + 64, 0);
    for (int e = 0; e < engine_total; e++) tie_beside(e, start + tick * longint'(e), 3);
    fence_all(8'hFF);
    wait_quiet(8000, "tags expiring beside a retire");

    // late errors, tags and stale drops
    late = 0;
    for (int e = 0; e < engine_total; e++) begin
      foreach (tie_late[e][k]) begin
        if (!tie_late[e][k].errored) begin
          fail($sformatf("%s: tag %0d answered after the expiry tick on which tag %0d retired, and no error completion",
                         tie_late[e][k].describe(), tie_late[e][k].tag, tie_retiring[e][k].tag));
        end
        if (tie_late[e][k].tag >= 0) tie_covered[e][tie_late[e][k].tag] = 1;
      end
      if (tie_covered[e].size() != engine_tags) begin
        fail($sformatf("engine %0d: %0d tags of %0d expired beside a retire", e, tie_covered[e].size(), engine_tags));
      end
      late += tie_late[e].size();
      tie_late[e].delete();
      tie_retiring[e].delete();
    end
    clocks(200);
    apb_read(REG_DROP_STALE, value);
    if (int'(value[15:0]) != late) fail($sformatf("DROP_STALE %0d after %0d late responses", value[15:0], late));
  endtask

  // --------------------------------------------------------------------------
  // Requests held by the match array
  // --------------------------------------------------------------------------

  // Cycle of the error report of an unanswered get on engine 0. The tick that
  // retired its entry came before it.
  task automatic report_after_tick(output longint report);
    rae_command c;
    longint     start;

    drop_responses = 1;
    start          = cycle;
    c              = stim.single_command(0, OP_GET, {model.cluster_id + 5'd2, 3'd0}, 4 * 30, 2'd0, GET_LAST);
    c.may_error    = 1;
    push_command(c);
    while (!c.done && cycle < start + 4 * model.timeout_cycles + 100) @(posedge clk);
    drop_responses = 0;
    if (!c.errored) fail($sformatf("%s: no error completion", c.describe()));
    report = c.done_cycle;
  endtask

  // Each engine sends a get to one block of another tile and, 'after' cycles
  // later in the same tick period, a put to the same block and a fence on the
  // same counter. The put waits behind the get in the match array. An
  // unanswered get expires with the put, which is never sent. A get answered
  // about 64 cycles ahead of its expiry tick lets the put leave. The put's age
  // starts again when its head leaves, so with its response lost it ends in
  // error on the third tick after it left, two tick periods past the get's.
  task automatic held_behind_get(longint report, bit answered);
    rae_command first [8];
    rae_command held [8];
    rae_command fence [8];
    int         after [8];
    longint     tick;
    longint     start;
    longint     expiry;
    bit [7:0]   dest;

    after = '{4, 3, 8, 16, 32, 56, 72, 90};
    tick  = longint'(model.timeout_cycles);
    start = report + tick * ((cycle + 32 - report + tick - 1) / tick);
    // upper bound of the tick on which both entries reach age 3
    expiry = start + 3 * tick;

    drop_responses = 1;
    for (int e = 0; e < engine_total; e++) begin
      dest = {model.cluster_id + 5'd2, 3'(e)};
      first[e]            = stim.single_command(e, OP_GET, dest, 4 * (32 + int'(answered)), 2'd0, GET_LAST - 8 + e);
      first[e].counter    = 4'd2;
      first[e].present_at = start;
      first[e].may_error  = !answered;
      if (answered) first[e].response_at = expiry - 64 - 4 * e;
      held[e]             = stim.single_command(e, OP_PUT, dest, 4 * (32 + int'(answered)), 2'd0, e);
      held[e].counter     = 4'd2;
      held[e].present_at  = start + after[e];
      held[e].may_error   = 1;
      fence[e]            = stim.fence(e, 2);
      push_command(first[e]);
      push_command(held[e]);
      push_command(fence[e]);
    end
    wait_quiet(8 * model.timeout_cycles, "put held behind a get");
    drop_responses = 0;

    // first finding of each engine
    for (int e = 0; e < engine_total; e++) begin
      if (first[e].accept_cycle < 0 || held[e].accept_cycle != first[e].accept_cycle + after[e]) begin
        fail($sformatf("bench: engine %0d took the put %0d cycles after the get, not %0d", e,
                       held[e].accept_cycle - first[e].accept_cycle, after[e]));
      end else if (answered && first[e].errored) begin
        fail($sformatf("%s: answered ahead of its expiry tick, and error completion", first[e].describe()));
      end else if (!answered && !first[e].errored) begin
        fail($sformatf("%s: no error completion", first[e].describe()));
      end else if (!held[e].errored) begin
        fail($sformatf("%s: no error completion", held[e].describe()));
      end else if (answered && !held[e].sent) begin
        fail($sformatf("%s: never sent after the get ahead of it retired", held[e].describe()));
      end else if (!answered && (held[e].sent || held[e].port_given_up)) begin
        fail($sformatf("%s, accepted %0d cycles after the get: sent when the get timed out, although its own entry had reached age 3 with the get's",
                       held[e].describe(), after[e]));
      end else if (held[e].done_cycle < held[e].accept_cycle + 2 * tick) begin
        fail($sformatf("%s, accepted %0d cycles after the get: error completion %0d cycles after acceptance, under two tick periods",
                       held[e].describe(), after[e], held[e].done_cycle - held[e].accept_cycle));
      end else if (!answered && held[e].done_cycle > expiry + 40) begin
        // accepted in the get's tick period, so retired by the get's expiry tick
        fail($sformatf("%s, accepted %0d cycles after the get: error completion %0d cycles after acceptance, past the get's expiry tick",
                       held[e].describe(), after[e], held[e].done_cycle - held[e].accept_cycle));
      end else if (answered && (held[e].done_cycle <= expiry + tick + 40 || held[e].done_cycle > expiry + 2 * tick + 40)) begin
        // released ahead of the get's expiry tick, so retired two ticks after it
        fail($sformatf("%s, released %0d cycles ahead of the get's expiry tick: error completion %0d cycles after its head reached net_out, not on the third tick after it left",
                       held[e].describe(), expiry - held[e].release_cycle, held[e].done_cycle - held[e].head_cycle));
      end else if (!answered && (held[e].done_cycle > first[e].done_cycle + tick / 2 ||
                                 first[e].done_cycle > held[e].done_cycle + tick / 2)) begin
        fail($sformatf("%s: error completion %0d cycles from that of the get ahead of it, not on the same tick",
                       held[e].describe(), held[e].done_cycle - first[e].done_cycle));
      end else if (fence[e].done_cycle <= held[e].done_cycle || first[e].errored && fence[e].done_cycle <= first[e].done_cycle) begin
        fail($sformatf("engine %0d: fence id %0d done ahead of an error completion on its counter", e, fence[e].id));
      end

      // a put that was never sent no longer waits for the port
      held[e].port_given_up = 1;
      foreach (model.retired[e][i]) begin
        if (model.retired[e][i] == held[e]) begin
          model.retired[e].delete(i);
          break;
        end
      end
    end
  endtask

  // Each engine in turn sends get A to a block of another tile just after a tick,
  // and get B to another line of the same block four cycles later, held behind A.
  // A is answered 40 cycles ahead of the tick on which B reaches age 3 counted from
  // its allocation, so B leaves shortly before that tick. Had B's age run on, its
  // tag would be free one tick period later. Four gets to other blocks then take
  // the lowest free tags, and B's response comes 350 cycles after A's, inside two
  // tick periods of B's departure, ahead of theirs. B must complete with its own
  // data, no later get may take its tag, and nothing is dropped as stale.
  task automatic held_get_keeps_its_tag(longint report);
    rae_command first;
    rae_command held;
    rae_command later [4];
    longint     tick;
    longint     start;
    longint     expiry;
    bit [7:0]   dest;
    bit         passed_over;

    tick = longint'(model.timeout_cycles);
    clocks(2 * model.timeout_cycles);
    clear_drop_stale();
    for (int e = 0; e < engine_total; e++) begin
      start  = report + tick * ((cycle + 32 - report + tick - 1) / tick);
      expiry = start + 3 * tick;
      dest   = {model.cluster_id + 5'd3, 3'(e)};

      first             = stim.single_command(e, OP_GET, dest, 4 * 40, 2'd0, GET_LAST - 20);
      first.counter     = 4'd3;
      first.present_at  = start;
      first.response_at = expiry - 40;
      held              = stim.single_command(e, OP_GET, dest, 4 * 40 + 1, 2'd0, GET_LAST - 21);
      held.counter      = 4'd3;
      held.present_at   = start + 4;
      held.response_at  = first.response_at + 350;
      push_command(first);
      push_command(held);

      // after the tick that would have ended B's quarantine
      for (int k = 0; k < 4; k++) begin
        later[k]             = stim.single_command(e, OP_GET, dest, 4 * (41 + k), 2'd0, GET_LAST - 22 - k);
        later[k].counter     = 4'd3;
        later[k].present_at  = expiry + tick + 8 + 3 * k;
        later[k].response_at = held.response_at + 40 + 8 * k;
        push_command(later[k]);
      end
      push_command(stim.fence(e, 3));
      wait_quiet(8 * model.timeout_cycles, "get held behind a get to its block");

      if (held.responded) begin
        $display("held get on engine %0d: tag %0d, head at net_out %0d cycles ahead of its old expiry tick, answered %0d cycles after it",
                 e, held.tag, expiry - held.head_cycle, held.respond_cycle - held.head_cycle);
      end
      passed_over = 0;
      foreach (later[k]) if (later[k].tag > held.tag) passed_over = 1;
      if (held.accept_cycle != first.accept_cycle + 4) begin
        fail($sformatf("bench: engine %0d took the second get %0d cycles after the first, not 4", e,
                       held.accept_cycle - first.accept_cycle));
      end else if (!held.sent || held.errored || !held.responded) begin
        fail($sformatf("%s: held behind %s and answered inside two tick periods of leaving, but sent %0d, error %0d, answered %0d",
                       held.describe(), first.describe(), held.sent, held.errored, held.responded));
      end else if (!passed_over) begin
        fail($sformatf("bench: engine %0d, no later get took a tag above %0d", e, held.tag));
      end
      foreach (later[k]) begin
        if (later[k].tag == held.tag) begin
          fail($sformatf("%s took tag %0d while the response of %s was still due", later[k].describe(), held.tag,
                         held.describe()));
        end
      end
    end
    check_drop_stale(0, "responses of gets that left just ahead of their old expiry tick");
    check_stores(8'hFF);
  endtask

  task automatic held_requests_time_out();
    longint report;
    int     gap_percent;

    gap_percent     = cmd_gap_percent;
    cmd_gap_percent = 0;
    configure(5'd6, 8'hFF, 256);
    model.check_timeout_window = 1;
    report_after_tick(report);
    held_behind_get(report, 0);
    held_behind_get(report, 1);
    held_get_keeps_its_tag(report);
    model.check_timeout_window = 0;
    cmd_gap_percent = gap_percent;
    clocks(2 * model.timeout_cycles);
  endtask

  // --------------------------------------------------------------------------
  // Held requests answered late, on every tag
  // --------------------------------------------------------------------------

  localparam int INBOUND_CYCLES = 5;

  rae_command late_held [8][$];

  // First presentation that leaves after tick n of the calibrated grid
  function automatic longint late_present(longint n);
    return tie_grid + longint'(tie_turn) + n * longint'(model.timeout_cycles);
  endfunction

  // Latest response head at net_in that the tracker takes ahead of tick n
  function automatic longint late_answer(longint n);
    return tie_grid + longint'(tie_offset) + (n - 2) * longint'(model.timeout_cycles);
  endfunction

  function automatic rae_command late_get(int e, bit [4:0] hops, int line, int laddr, longint present);
    rae_command c;
    c            = stim.single_command(e, OP_GET, {model.cluster_id + hops, 3'(e)}, line, 2'd0, laddr);
    c.counter    = 4'd3;
    c.present_at = present;
    return c;
  endfunction

  // Get A is answered just after tick n, so get B, held behind it since the period
  // ahead of tick n-1, leaves with an age of two, which its departure must clear.
  // B is answered after tick n+1, on which it would expire with that age, and
  // less than two tick periods after it left. A pin, a get to another tile that is
  // never answered, follows once A has retired. Engine e runs 4e cycles behind
  // engine 0, so that no two planned heads meet at net_in.
  task automatic late_step(int index, longint n, bit pin);
    rae_command c;
    longint     shift;
    for (int e = 0; e < engine_total; e++) begin
      shift         = 4 * longint'(e);
      c             = late_get(e, 5'd2, 4 * index, GET_FIRST + 64 + index % 56, late_present(n - 2) + 8 + shift);
      c.response_at = late_answer(n) + 16 + shift;
      push_command(c);

      c             = late_get(e, 5'd2, 4 * index + 1, GET_FIRST + index % 64, late_present(n - 2) + 64 + shift);
      c.response_at = late_answer(n + 1) + 32 + shift;
      push_command(c);
      late_held[e].push_back(c);

      if (pin) begin
        c           = late_get(e, 5'd3, 4 * (64 + index), GET_LAST - index % 8, late_present(n) + 64 + shift);
        c.may_error = 1;
        push_command(c);
      end
    end
  endtask

  // Held fences fill the completion queue, so expired pins keep their tags
  task automatic late_hold_completions();
    clocks(3 * model.timeout_cycles);
    free_list_from_zero();
    clear_drop_stale();
    cpl_ready_percent = 0;
    for (int e = 0; e < engine_total; e++) begin
      for (int k = COUNTERS - 4; k < COUNTERS; k++) push_command(stim.fence(e, k));
    end
    clocks(64);
    drop_responses = 1;
  endtask

  task automatic late_release_completions();
    drop_responses    = 0;
    cpl_ready_percent = 100;
    fence_all(8'hFF);
    wait_quiet(8000, "held gets answered late");
  endtask

  // A late response to an expired entry is dropped and counted
  task automatic late_stale_check(int first, output bit clean);
    bit [31:0] value;
    apb_read(REG_DROP_STALE, value);
    clean = (value[15:0] == 0);
    if (!clean) begin
      for (int e = 0; e < engine_total; e++) begin
        for (int j = first; j < late_held[e].size(); j++) begin
          rae_command c;
          c = late_held[e][j];
          if (c.responded) begin
            fail($sformatf("%s, tag %0d: held %0d cycles and answered %0d cycles after its head left link_out, but DROP_STALE reads %0d",
                           c.describe(), c.tag, c.head_cycle - c.accept_cycle,
                           c.response_at + INBOUND_CYCLES - (c.head_cycle - OUTBOUND_CYCLES), value[15:0]));
          end
        end
      end
    end
  endtask

  // Tags first to first+size-1 hold a get each. Gets that expire take the tags
  // below the window. The first two steps have no pin, and each step after them
  // pins the tag of the get held two steps before, so the held gets walk up
  // the window one tag at a time.
  task automatic late_window(int first, int size);
    rae_command fill [8][$];
    rae_command c;
    longint     tick;
    longint     n;
    bit         clean;
    bit         waiting;

    tick = longint'(model.timeout_cycles);
    late_hold_completions();
    for (int e = 0; e < engine_total; e++) begin
      for (int k = 0; k < first; k++) begin
        c           = late_get(e, 5'd3, 4 * k, GET_LAST - k % 8, cycle);
        c.may_error = 1;
        push_command(c);
        fill[e].push_back(c);
      end
    end
    do begin
      @(posedge clk);
      waiting = 0;
      for (int e = 0; e < engine_total; e++) foreach (fill[e][k]) if (!fill[e][k].sent) waiting = 1;
    end while (waiting);

    // steps three tick periods apart, each pushed one step ahead
    n = (cycle + 64 - late_present(0) + tick - 1) / tick + 2;
    late_step(first, n, 0);
    for (int j = 0; j < size; j++) begin
      if (j + 1 < size) late_step(first + j + 1, n + 3 * longint'(j + 1), j + 1 >= 2);
      while (cycle < late_answer(n + 3 * longint'(j) + 1) + 200) @(posedge clk);
      late_stale_check(first + j, clean);
      if (!clean) break;
    end
    late_release_completions();
  endtask

  // Every tag of every engine holds a get behind another get to its block for two
  // ticks and is answered more than one tick period after it left. Tables above 72
  // entries are walked in two windows, to stay within the 256 command ids.
  task automatic every_tag_answered_late_after_hold();
    longint     tick;
    int         gap_percent;
    int         delay_max;
    int         window;
    bit         covered [int];
    rae_command c;

    gap_percent        = cmd_gap_percent;
    delay_max          = response_delay_max;
    cmd_gap_percent    = 0;
    response_delay_max = 0;
    configure(5'd6, 8'hFF, 128);
    init_stores(8'hFF);
    for (int e = 0; e < engine_total; e++) begin
      tie_block[e] = 0;
      late_held[e].delete();
    end
    calibrate_expiry_tick();
    tick = longint'(model.timeout_cycles);

    window = (engine_tags > 72) ? engine_tags / 2 : engine_tags;
    late_window(0, window);
    if (window < engine_tags) late_window(window, engine_tags - window);

    // every held get completed with its data
    for (int e = 0; e < engine_total; e++) begin
      covered.delete();
      foreach (late_held[e][j]) begin
        longint held_cycles;
        longint answer_cycles;
        c             = late_held[e][j];
        held_cycles   = c.head_cycle - c.accept_cycle;
        answer_cycles = c.response_at + INBOUND_CYCLES - (c.head_cycle - OUTBOUND_CYCLES);
        if (!c.sent || c.errored || !c.responded) begin
          fail($sformatf("%s, tag %0d: held %0d cycles and answered %0d cycles after its head left link_out, but sent %0d, error %0d, answered %0d",
                         c.describe(), c.tag, held_cycles, answer_cycles, c.sent, c.errored, c.responded));
        end else if (held_cycles < tick || answer_cycles <= tick || answer_cycles >= 2 * tick) begin
          fail($sformatf("bench: %s, tag %0d: held %0d cycles, answered %0d cycles after its head left link_out",
                         c.describe(), c.tag, held_cycles, answer_cycles));
        end else begin
          covered[c.tag] = 1;
        end
      end
      if (covered.size() != engine_tags) begin
        fail($sformatf("engine %0d: %0d tags of %0d held and answered late", e, covered.size(), engine_tags));
      end
      if (e == 0) $display("held gets answered late on %0d of %0d tags of engine 0", covered.size(), engine_tags);
    end
    check_stores(8'hFF);
    cmd_gap_percent    = gap_percent;
    response_delay_max = delay_max;
  endtask

  // --------------------------------------------------------------------------
  // Acknowledgements around the expiry tick
  // --------------------------------------------------------------------------

  // Engine e answers its put 'e - 4' cycles from the latest response that beats
  // the expiry tick, each on a tick of its own and with an empty inbound FIFO.
  // Every acknowledgement either completes its put or gives exactly one
  // DROP_STALE count with the put's error completion.
  task automatic acks_around_expiry_tick();
    rae_command c [8];
    bit [31:0]  value;
    int         count;
    int         drops;
    longint     tick;
    longint     start;
    int         gap_percent;

    gap_percent        = cmd_gap_percent;
    cmd_gap_percent    = 0;
    response_delay_max = 0;
    configure(5'd6, 8'hFF, 64);
    for (int e = 0; e < engine_total; e++) tie_block[e] = 0;
    calibrate_expiry_tick();
    clear_drop_stale();

    // five ticks apart, so that DROP_STALE settles between answers
    tick  = longint'(model.timeout_cycles);
    start = tie_slot(cycle + 64, 8);
    for (int e = 0; e < engine_total; e++) begin
      c[e]             = tie_put(e, start + 5 * tick * longint'(e));
      c[e].response_at = tie_of(c[e].present_at) + longint'(e - 4);
      c[e].may_error   = 1;
      push_command(c[e]);
    end

    count = 0;
    for (int e = 0; e < engine_total; e++) begin
      while (cycle < c[e].response_at + 3 * tick) @(posedge clk);
      apb_read(REG_DROP_STALE, value);
      drops = int'(value[15:0]) - count;
      count = int'(value[15:0]);
      $display("PUT_ACK at offset %0d from the last one that beats the expiry tick: error completion %0d, DROP_STALE +%0d",
               e - 4, c[e].errored, drops);
      if (c[e].errored && drops == 0) begin
        fail($sformatf("%s: PUT_ACK at offset %0d from the last one that beats the expiry tick neither completed the put nor counted in DROP_STALE",
                       c[e].describe(), e - 4));
      end else if (!c[e].errored && drops != 0) begin
        fail($sformatf("%s: PUT_ACK at offset %0d from the last one that beats the expiry tick completed the put and counted %0d in DROP_STALE",
                       c[e].describe(), e - 4, drops));
      end else if (drops > 1) begin
        fail($sformatf("%s: PUT_ACK at offset %0d from the last one that beats the expiry tick counted %0d in DROP_STALE",
                       c[e].describe(), e - 4, drops));
      end
      if (e > 0 && c[e - 1].errored && !c[e].errored) begin
        fail($sformatf("PUT_ACK at offset %0d from the last one that beats the expiry tick completed its put after an earlier one did not",
                       e - 4));
      end
    end
    if (c[0].errored || !c[engine_total - 1].errored) begin
      fail("acknowledgements around the expiry tick: no change from completed to dropped");
    end

    fence_all(8'hFF);
    wait_quiet(4000, "acknowledgements around the expiry tick");
    cmd_gap_percent = gap_percent;
  endtask

  // --------------------------------------------------------------------------
  // Answers in the inbound FIFO at the end of a quarantine
  // --------------------------------------------------------------------------

  int queued_cases;
  int queued_retaken;

  // First tick at or after 'from'. The last answer that beats an expiry tick is
  // driven on net_in 7 edges ahead of it, 5 through the hub and 2 to the tracker.
  function automatic longint tick_from(longint from);
    longint tick;
    longint first;
    longint n;
    tick  = longint'(model.timeout_cycles);
    first = tie_grid + longint'(tie_offset) + 7;
    n     = from - first;
    n     = (n >= 0) ? (n + tick - 1) / tick : -((-n) / tick);
    return first + tick * n;
  endfunction

  // Get A on engine e takes tag 0, and a tick comes 'phase' edges after its head
  // leaves link_out. Its GET_DATA comes after the entry has ended in error, but
  // inside the bound: the tail is driven to reach link_in 'margin' edges before
  // the end of A's three tick periods, right behind the PUT_ACKs of 'acks' puts.
  // Eight gets to A's tile are accepted from 8 edges ahead of the tick that ends
  // the quarantine of tag 0, and are answered well after it. A's GET_DATA must
  // be counted in DROP_STALE before those answers, and each later get must leave
  // its own data in its line.
  task automatic answer_behind_acks(int e, int acks, int margin, int phase, inout int count);
    rae_command first;
    rae_command later [8];
    rae_command c;
    line_t      own [8];
    line_t      stale;
    bit [31:0]  value;
    bit [7:0]   tile;
    longint     tick;
    longint     present;
    longint     depart;
    longint     answer;
    longint     expiry;
    longint     reopen;
    longint     freed [$];
    longint     tail;
    int         line;
    int         drops;
    string      where;

    tick = longint'(model.timeout_cycles);
    tile = {model.cluster_id + 5'd4, 3'(e)};
    line = GET_FIRST + 40;
    free_list_from_zero();

    // The hub takes a head from link_out 6 edges after its presentation, and a
    // flit driven on net_in reaches link_in 5 edges later.
    depart  = tick_from(cycle + 64) + tick - longint'(phase);
    present = depart - 6;
    answer  = depart + 3 * tick - longint'(margin) - 7;

    first             = stim.single_command(e, OP_GET, tile, 4 * 16, 2'd0, line);
    first.counter     = 4'd6;
    first.present_at  = present;
    first.response_at = answer;
    first.may_error   = 1;
    push_command(first);

    // puts answered just ahead of A
    for (int k = 0; k < acks; k++) begin
      c             = stim.single_command(e, OP_PUT, {model.cluster_id + 5'd5, 3'(e)}, 4 * (16 + k), 2'd0,
                                          rng.range(0, SOURCE_LAST));
      c.counter     = 4'd6;
      c.present_at  = answer - tick - 32;
      c.response_at = answer - longint'(acks - k);
      push_command(c);
    end

    // Gets around the end of the quarantine, once A has ended in error. Their
    // answers follow the DROP_STALE read below, 8 edges apart so that no flit
    // waits in the hub.
    while (!first.done && cycle < answer) @(posedge clk);
    if (!first.errored) begin
      fail($sformatf("%s: no error completion ahead of its answer", first.describe()));
      expiry = answer;
    end else begin
      expiry = tick_from(first.done_cycle - tick + 1);
    end
    reopen = expiry + tick;
    for (int k = 0; k < 8; k++) begin
      later[k]             = stim.single_command(e, OP_GET, tile, 4 * (17 + k), 2'd0, line + 1 + k);
      later[k].counter     = 4'd6;
      later[k].present_at  = reopen - 9;
      later[k].response_at = reopen + 224 + 8 * longint'(k);
      push_command(later[k]);
    end
    push_command(stim.fence(e, 6));

    // The router sees the credit of a response flit at the edge that loads the
    // flit into link_in, both 2 edges after the hub's grant. Behind five
    // PUT_ACKs the tail waits for an inbound credit of the engine and can reach
    // link_in on the last edge of the window, which the bound includes.
    while (cycle < reopen + 130) begin
      @(posedge clk);
      if (cycle > answer - longint'(acks) && net_in_credit[1]) freed.push_back(cycle);
    end
    tail  = (freed.size() > acks + 2) ? freed[acks + 2] : -1;
    where = $sformatf("with its tail at link_in %0d edges before the end of the window, behind %0d PUT_ACKs, tick %0d edges after the head left",
                      depart + 3 * tick - tail, acks, phase);
    if (tail < 0 || tail > depart + 3 * tick) begin
      fail($sformatf("bench: %s, GET_DATA tail at link_in at cycle %0d, past its window", first.describe(), tail));
    end

    // A's drop reaches the APB side within 10 apb_pclk cycles
    apb_read(REG_DROP_STALE, value);
    if (cycle >= later[0].response_at) fail("bench: DROP_STALE read after the answers of the later gets");
    drops = int'(value[15:0]) - count;
    count = int'(value[15:0]);
    if (first.accept_cycle != present + 1 || first.head_cycle != first.accept_cycle + 9) begin
      fail($sformatf("bench: %s accepted %0d cycles after its presentation, head at net_out %0d cycles after acceptance",
                     first.describe(), first.accept_cycle - present, first.head_cycle - first.accept_cycle));
    end else if (first.tag != 0) begin
      fail($sformatf("bench: %s took tag %0d, not 0", first.describe(), first.tag));
    end else if (drops != 1) begin
      fail($sformatf("%s: GET_DATA %s: DROP_STALE +%0d, expected +1", first.describe(), where, drops));
    end

    wait_quiet(6 * model.timeout_cycles, "answers in the inbound FIFO at the end of a quarantine");
    clocks(200);
    apb_read(REG_DROP_STALE, value);
    drops = int'(value[15:0]) - count;
    count = int'(value[15:0]);
    if (drops != 0) begin
      fail($sformatf("gets after %s, GET_DATA %s: DROP_STALE +%0d for their own answers", first.describe(), where, drops));
    end

    // lines of the later gets, each judged here
    stale = model.mem.read(model.store_of(tile), 10'(4 * 16));
    for (int k = 0; k < 8; k++) begin
      own[k] = model.mem.read(e, 10'(line + 1 + k));
      model.mem.loose[model.mem.key(e, 10'(line + 1 + k))] = 1;
      ls_seen[e].delete(line + 1 + k);
      ls_push(e, 0, line + 1 + k, '0);
    end
    wait_quiet(2000, "lines of the gets after a quarantine");
    for (int k = 0; k < 8; k++) begin
      if (later[k].tag == first.tag) queued_retaken++;
      if (!ls_seen[e].exists(line + 1 + k)) begin
        fail($sformatf("bench: engine %0d line %0d not read", e, line + 1 + k));
      end else if (ls_seen[e][line + 1 + k] == stale) begin
        fail($sformatf("%s, tag %0d: line %0d holds the data of %s, whose GET_DATA came %s",
                       later[k].describe(), later[k].tag, line + 1 + k, first.describe(), where));
      end else if (ls_seen[e][line + 1 + k] != own[k]) begin
        fail($sformatf("%s, tag %0d: line %0d holds %h, expected %h", later[k].describe(), later[k].tag, line + 1 + k,
                       ls_seen[e][line + 1 + k], own[k]));
      end
      model.mem.loose.delete(model.mem.key(e, 10'(line + 1 + k)));
    end
    queued_cases++;
  endtask

  task automatic answers_behind_acks();
    int gap_percent;
    int count;
    int margins [3];

    gap_percent     = cmd_gap_percent;
    cmd_gap_percent = 0;
    configure(5'd6, 8'hFF, 192);
    init_stores(8'hFF);
    calibrate_expiry_tick();
    clear_drop_stale();
    count          = 0;
    queued_cases   = 0;
    queued_retaken = 0;
    margins        = '{2, 3, 4};

    foreach (margins[m]) begin
      for (int phase = 0; phase < 8; phase++) begin
        for (int acks = 0; acks <= 5; acks++) answer_behind_acks(queued_cases % engine_total, acks, margins[m], phase, count);
      end
    end
    $display("answers in the inbound FIFO at the end of a quarantine: %0d cases, tag 0 taken again by a later get in %0d",
             queued_cases, queued_retaken);
    cmd_gap_percent = gap_percent;
  endtask

  task automatic test_timeout();
    bit [31:0] count_before;
    int        sent;

    never_enabled_engine();
    held_requests_time_out();
    acks_around_expiry_tick();
    answers_behind_acks();

    // The whole-table cases follow the timeouts and error responses, so that a tag
    // which any of them leaves behind shows as a missing tag.
    every_tag_times_out();
    configure(5'd6, 8'hFF, table_cycles(512));
    init_stores(8'hFF);
    alternate_tags_time_out(0);
    alternate_tags_time_out(1);
    configure(5'd6, 8'hFF, 2048);
    every_tag_fails();
    every_tag_holds();
    every_tag_meets_its_expiry_tick();
    every_tag_expires_as_another_retires();
    every_tag_answered_late_after_hold();
    configure(5'd6, 8'hFF, 16);
    init_stores(8'hFF);
    model.check_timeout_window = 1;
    // with 16 cycles per tick an entry can also time out behind a busy network port
    model.errors_allowed = 1;
    cpl_ready_percent = 100;

    // unanswered requests retire with errors, then the tags wait out their quarantine
    drop_responses = 1;
    remote_mix(8'hFF, 6, 0);
    fence_all(8'hFF);
    wait_quiet(4000, "timeouts");
    drop_responses = 0;
    response_delay_max = 0;
    remote_mix(8'hFF, 10, 0);
    fence_all(8'hFF);
    wait_quiet(4000, "requests after timeouts");

    // held responses arrive after their entries timed out: dropped and counted
    clear_drop_stale();
    count_before = 0;
    hold_responses = 1;
    for (int e = 0; e < engine_total; e++) begin
      push_command(stim.single_command(e, OP_GET, stim.remote_tile(), 200, 2'd3, GET_FIRST));
      push_command(stim.single_command(e, OP_FAA, stim.remote_tile(), 204, 2'd0, 0));
      push_command(stim.single_command(e, OP_GET, stim.remote_tile(), 208, 2'd1, GET_FIRST + 8));
    end
    for (int e = 0; e < engine_total; e++) begin
      cmd_queue[e][0].may_error = 1;
      cmd_queue[e][1].may_error = 1;
      cmd_queue[e][2].may_error = 1;
    end
    fence_all(8'hFF);
    wait_quiet(4000, "timeouts with held responses");
    hold_responses = 0;
    for (int e = 0; e < engine_total; e++) begin
      for (int l = 0; l < 4; l++) ls_push(e, 1, GET_FIRST + l, rng.line());
      for (int l = 8; l < 10; l++) ls_push(e, 1, GET_FIRST + l, rng.line());
    end
    wait_quiet(2000, "pattern ahead of stale responses");
    sent = stale_sent;
    release_held_as_stale();
    wait_stale_sent(sent + 24, 2000);
    check_drop_stale(24, "stale responses after timeout");
    check_stores(8'hFF);

    // a longer tick period, so that an early tag reuse shows
    configure(5'd6, 8'hFF, 64);
    model.timeout_cycles = 64;
    drop_responses = 1;
    remote_mix(8'hFF, 8, 0);
    fence_all(8'hFF);
    wait_quiet(8000, "timeouts at 64");
    drop_responses = 0;
    remote_mix(8'hFF, 40, 0);
    fence_all(8'hFF);
    wait_quiet(8000, "requests after timeouts at 64");
    timeout_inside_response();
    model.check_timeout_window = 0;
    model.errors_allowed = 0;
    check_stores(8'hFF);
  endtask

  // --------------------------------------------------------------------------
  // Router link drops
  // --------------------------------------------------------------------------

  // A 64-byte put or a swap to another cluster, with net_router_up low at the one edge
  // 'offset' edges after its handshake (none for 0). Returns the edge that loaded its
  // head into net_out, or -1 if the router never took it whole.
  task automatic one_edge_outage(int e, bit [3:0] op, int offset, output longint head_edge);
    rae_command c;
    int         n;
    longint     age;

    c = stim.single_command(e, op, stim.remote_tile(), 4 * rng.range(0, 255), (op == OP_PUT) ? 2'd3 : 2'd0,
                            4 * rng.range(0, 15));
    push_command(c);
    push_fences(e, 1);
    n = 0;
    while (c.accept_cycle < 0 && n < 500) begin
      @(posedge clk);
      n++;
    end
    if (offset > 0) outage_edge = c.accept_cycle + offset;
    wait_quiet(2000, "one-edge outage");
    outage_edge = -1;
    check_router_packets($sformatf("%s with net_router_up low %0d edges after its handshake", op_name(op), offset));

    // a command whose packet or response the outage lost ends by timeout
    age = c.done_cycle - c.accept_cycle;
    if (!c.sent && !c.errored) fail($sformatf("%s: cut by a one-edge outage but not ended in error", c.describe()));
    if (c.errored && (age < 2 * model.timeout_cycles || age > 3 * model.timeout_cycles + 40)) begin
      fail($sformatf("%s: error completion %0d cycles after its handshake, tick period %0d", c.describe(), age,
                     model.timeout_cycles));
    end
    head_edge = c.sent ? last_request_head[e] - 1 - c.accept_cycle : -1;
  endtask

  // The outage edge is swept from two edges ahead of the head at net_out to the edge
  // after the router takes the tail, over the swap's two flits and the put's nine.
  task automatic one_edge_outages();
    longint head_edge;
    longint first;
    int     whole;

    model.errors_allowed = 0;
    cmd_gap_percent      = 0;

    for (int k = 0; k < 2; k++) begin
      bit [3:0] op;
      int       e;
      int       flits;
      op    = (k == 0) ? OP_SWAP : OP_PUT;
      e     = (k == 0) ? 7 : 1;
      flits = (k == 0) ? 2 : 9;
      one_edge_outage(e, op, 0, first);
      if (first < 0) begin
        fail($sformatf("bench: %s without an outage never reached the router", op_name(op)));
        continue;
      end
      whole = 0;
      for (longint offset = first - 2; offset <= first + flits + 1; offset++) begin
        one_edge_outage(e, op, int'(offset), head_edge);
        if (head_edge >= 0) whole++;
      end
      $display("one-edge outages: %s head at net_out %0d edges after the handshake, whole at %0d of %0d offsets",
               op_name(op), first, whole, flits + 4);
      // the sweep must reach past the tail and cut the packet
      if (whole == 0 || whole == flits + 4) fail($sformatf("bench: one-edge outages missed the %s at net_out", op_name(op)));
    end

    cmd_gap_percent      = 10;
    model.errors_allowed = 1;
  endtask

  // --------------------------------------------------------------------------
  // Outage on the credit of a freed entry
  // --------------------------------------------------------------------------

  // release of the response credits, in edges after the first get's head
  localparam int FREED_RELEASE  = 240;
  localparam int FREED_SPREAD   = 3;
  // net_in_credit[0] in a port_trace entry
  localparam int TRACE_CREDIT_0 = 13;

  longint freed_first;
  longint freed_release;

  function automatic bit request_credit_at(longint at);
    return port_trace.exists(at) && port_trace[at][TRACE_CREDIT_0];
  endfunction

  // Engine 7 is held on response credits until the request class of the network
  // input FIFO fills inside a 4-line put, and three response credits come back at
  // freed_release. For an offset of 0 or more, net_router_up is low at the one edge
  // freed_release + offset, and gets to engines 6 and 7 follow the link's return.
  // Returns the put's flits at net_in when the credits came back, or -1 if the class
  // was not full then.
  task automatic freed_entry_pass(int offset, output int cut);
    rae_packet gets [$];
    rae_packet put;
    rae_packet after [2];
    int        n;
    longint    seen;

    port_trace.delete();
    port_trace_on       = 1;
    out_credit_quota[1] = 0;
    for (int i = 0; i < 16; i++) begin
      gets.push_back(stim.make_router_request(7, OP_GET, ROUTER_FIRST + i, 2'd0, 0, 0, 0));
      router_send(gets[i]);
    end
    put = stim.make_router_request(7, OP_PUT, ROUTER_FIRST + 64, 2'd3, 0, 0, 0);
    router_send(put);

    n = 0;
    while (gets[0].head_cycle < 0 && n < 100) begin
      @(posedge clk);
      n++;
    end
    if (gets[0].head_cycle < 0) fail("bench: first get of the freed-entry pass never left the router");
    freed_first       = gets[0].head_cycle;
    freed_release     = freed_first + FREED_RELEASE;
    out_quota_edge[1] = freed_release;
    out_quota_next[1] = 3;
    if (offset >= 0) begin
      outage_edge = freed_release + offset;
      after[0]    = stim.make_router_request(6, OP_GET, ROUTER_FIRST + 16, 2'd0, 0, 0, 0);
      after[1]    = stim.make_router_request(7, OP_GET, ROUTER_FIRST + 20, 2'd0, 0, 0, 0);
      foreach (after[i]) begin
        stim.router_busy.delete(router_key(after[i]));
        relink_queue.push_back(after[i]);
      end
    end

    // full class, the put cut and no credit for 64 edges
    while (cycle < freed_release - 1) @(posedge clk);
    cut = (tx_current[0] == put) ? tx_index[0] : -1;
    if (in_credits[0] != 0 || in_credit_due[0].size() != 0) cut = -1;
    for (longint k = freed_release - 64; k < cycle; k++) if (request_credit_at(k)) cut = -1;
    if (cut < 0) fail($sformatf("bench: request class not full inside the put before the release at turnaround %0d",
                                turnaround));

    // The calibration holds the quota as long as the latest pass of the sweep, so that
    // its pins stay comparable up to every outage edge.
    if (offset < 0) begin
      n = 0;
      while (!request_credit_at(cycle - 1) && n < 300) begin
        @(posedge clk);
        n++;
      end
      seen = cycle;
      while (cycle < seen + FREED_SPREAD + 2) @(posedge clk);
    end else begin
      while (cycle < outage_edge + 2) @(posedge clk);
      outage_edge = -1;
    end
    out_quota_edge[1]   = -1;
    out_credit_quota[1] = -1;
    wait_quiet(20000, "outage on the credit of a freed entry");
    if (relink_queue.size() != 0) fail("bench: requests held for the link's return were never sent");
    relink_queue.delete();
    port_trace_on = 0;
    forget_lost();
  endtask

  // Each pass without an outage gives the edge that loads the freed entry's credit
  // and the pins up to it. A pass whose pins match those up to its outage edge is
  // taken to load the credit on the same edge, since nothing at the outage edge
  // reaches a register before it.
  task automatic freed_entry_outages();
    int        saved;
    int        cut;
    int        loaded;
    int        matched;
    int        counted;
    bit        hit [2];
    bit [14:0] reference [$];

    saved = turnaround;
    for (int e = 6; e < 8; e++) begin
      for (int l = ROUTER_FIRST; l < ROUTER_FIRST + 32; l++) ls_push(e, 1, l, rng.line());
    end
    wait_quiet(2000, "lines for the freed-entry passes");

    for (int t = 1; t <= 3; t++) begin
      turnaround = t;

      // calibration without an outage
      freed_entry_pass(-1, cut);
      loaded = -1;
      for (longint k = freed_release + 1; k <= freed_release + 300 && loaded < 0; k++) begin
        if (request_credit_at(k)) loaded = int'(k - 1 - freed_release);
      end
      if (cut < 0 || loaded < 0) begin
        fail($sformatf("bench: no credit for a freed entry after the release at turnaround %0d", t));
        continue;
      end
      reference.delete();
      for (longint k = freed_first; k <= freed_release + loaded + FREED_SPREAD; k++) begin
        reference.push_back(port_trace.exists(k) ? port_trace[k] : '1);
      end

      // Sweep. The pass one edge later must show the credit at its outage edge, where
      // the router ignores it, which places the load edge on either RTL.
      matched = 0;
      counted = 0;
      hit     = '{0, 0};
      for (int offset = loaded - FREED_SPREAD; offset <= loaded + FREED_SPREAD; offset++) begin
        bit same;
        freed_entry_pass(offset, cut);
        same = cut >= 0;
        for (int k = 0; k <= FREED_RELEASE + offset; k++) begin
          if (!port_trace.exists(freed_first + k) || port_trace[freed_first + k] != reference[k]) same = 0;
        end
        if (same) matched++;
        if (request_credit_at(freed_release + offset + 1)) counted++;
        if (same && offset == loaded) hit[0] = 1;
        if (same && offset == loaded + 1 && request_credit_at(freed_release + offset)) hit[1] = 1;
      end
      $display("freed-entry outages: turnaround %0d, put cut after %0d flits, credit loaded %0d edges after the release, %0d of %0d passes as calibrated, credit counted after %0d outages",
               t, cut, loaded, matched, 2 * FREED_SPREAD + 1, counted);
      if (!hit[0] || !hit[1]) begin
        fail($sformatf("bench: no outage fell on the edge that loaded the freed entry's credit at turnaround %0d", t));
      end
    end
    turnaround = saved;
  endtask

  task automatic test_link_drop();
    rae_packet  p;
    rae_command cut;
    int         n;

    configure(5'd12, 8'hFF, 64);
    init_stores(8'hFF);
    model.errors_allowed = 1;

    // link lost half way through a 9-flit put into engine 2
    p             = stim.make_router_request(2, OP_PUT, ROUTER_FIRST + 8, 2'd3, 0, 0, 0);
    p.abort_after = 5;
    router_send(p);
    n = 0;
    while (router_up_q && n < 500) begin
      @(posedge clk);
      n++;
    end
    if (router_up_q) fail("bench: put was not cut");

    // engines 0 and 1 still reach engine 2 while the link is down
    for (int e = 0; e < 2; e++) begin
      for (int i = 0; i < 4; i++) begin
        rae_command c;
        c = stim.single_command(e, (i % 2) ? OP_GET : OP_PUT, {model.cluster_id, 3'd2}, LOOP_FIRST + e * LOOP_LINES + 4 * i,
                           2'd3, (i % 2) ? GET_FIRST + 4 * i : 8 * i);
        push_command(c);
      end
      push_fences(e, 1);
    end
    wait_quiet(3000, "loopback to engine 2 during the outage");
    if (router_up_q) fail("bench: link came back too early");
    router_up_q = 1;
    wait_cluster_up(500);

    // the next request from the router reaches engine 2 intact
    router_send(stim.make_router_request(2, OP_PUT, ROUTER_FIRST + 8, 2'd3, 0, 0, 0));
    router_send(stim.make_router_request(2, OP_GET, ROUTER_FIRST + 8, 2'd3, 0, 0, 0));
    router_send(stim.make_router_request(2, OP_FAA, ROUTER_FIRST + 12, 2'd0, 1, rng.next64(), 0));
    wait_quiet(3000, "router requests after the outage");
    forget_lost();
    check_stores(8'hFF);

    // get data cut after three data flits: engine 3 abandons the response, and the get ends in error
    cut = stim.single_command(3, OP_GET, stim.remote_tile(), 40, 2'd3, GET_FIRST + 32);
    push_command(cut);
    push_fences(3, 1);
    hold_responses = 1;
    wait_sent(cut, 2000);
    hold_responses = 0;
    foreach (tx_queue[1][i]) begin
      if (f_dest(tx_queue[1][i].head()) == model.tile_of(3) && int'(f_tag(tx_queue[1][i].head())) == cut.tag) begin
        tx_queue[1][i].abort_after = 4;
        tx_queue[1][i].held        = 0;
      end
    end
    n = 0;
    while (router_up_q && n < 500) begin
      @(posedge clk);
      n++;
    end
    if (router_up_q) fail("bench: get data was not cut");
    clocks(100);
    router_up_q = 1;
    wait_cluster_up(500);
    wait_quiet(3000, "get data cut by a link drop");
    if (!cut.errored) fail($sformatf("%s: get data cut by a link drop did not end in error", cut.describe()));
    forget_lost();
    check_stores(8'hFF);

    // long outage with requests waiting: the router discards what waits for the cluster
    hold_responses = 1;
    response_delay_max = 8;
    remote_mix(8'hFF, 6, 0);
    for (int n2 = 0; n2 < 40; n2++) router_send(stim.random_router_request(stim.pick_engine(8'hFF)), rng.range(0, 400));
    clocks(300);
    router_up_q = 0;
    hold_responses = 0;
    clocks(20);
    remote_mix(8'hFF, 4, 0);
    fence_all(8'hFF);
    clocks(12 * 64);
    router_up_q = 1;
    wait_cluster_up(500);
    remote_mix(8'hFF, 20, 2);
    fence_all(8'hFF);
    for (int n2 = 0; n2 < 40; n2++) router_send(stim.random_router_request(stim.pick_engine(8'hFF)), rng.range(0, 100));
    wait_quiet(20000, "after the long outage");
    forget_lost();
    check_stores(8'hFF);
    traffic(8'hFF, 30, 30, 20, 60, 2);
    wait_quiet(20000, "traffic after the outage");
    forget_lost();
    check_stores(8'hFF);

    one_edge_outages();
    forget_lost();
    check_stores(8'hFF);

    freed_entry_outages();
    forget_lost();
    check_stores(8'hFF);
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------

  task automatic after_core_reset(bit [7:0] mask, bit [1:0] generation_before, bit check_generation);
    recover_after_core_reset(mask, 4000);
    if (check_generation && model.generation != generation_before + 2'd1) begin
      fail($sformatf("generation %0d after a core reset, expected %0d", model.generation, generation_before + 2'd1));
    end
  endtask

  task automatic test_reset_core();
    bit [1:0]  generation;
    bit [7:0]  pattern;
    int        stale_before;
    int        held;

    // 128 cycles per tick: a quiet period of 768 cycles, and no entry times out under this load
    configure(5'd11, 8'hFF, 128);
    init_stores(8'hFF);
    keep_responses_on_drop = 1;
    check_hold             = 1;
    reset_flood            = 1;
    apb_write(REG_DROP_NET, 0);

    // in mid-traffic, with stale responses afterwards
    for (int iteration = 0; iteration < 4; iteration++) begin
      generation         = model.generation;
      response_delay_max = 4;
      traffic(8'hFF, 16, 16, 20, 50, 2);
      clocks(rng.range(60, 400));
      check_hold = 1;
      core_reset(iteration[0]);
      wait_cluster_up(4000);
      held = 0;
      foreach (tx_queue[1][i]) held++;
      if (iteration % 3 == 2) begin
        // released at once: the hub drops them during the quiet period, uncounted
        clear_drop_stale();
        stale_before = stale_sent;
        release_held_as_stale();
        after_core_reset(8'hFF, generation, 1);
        wait_quiet(8000, "after a core reset");
        wait_stale_sent(stale_before + held, 4000);
        check_drop_stale(held, "stale responses in the quiet period", 1);
      end else begin
        // released once the engines are ready: each is dropped by its engine and counted
        after_core_reset(8'hFF, generation, 1);
        wait_quiet(8000, "after a core reset");
        clear_drop_stale();
        stale_before = stale_sent;
        release_held_as_stale();
        wait_stale_sent(stale_before + held, 4000);
        check_drop_stale(held, "stale responses after a core reset");
      end
      apb_check(REG_DROP_NET, 0, 32'h0000_FFFF);
      forget_lost();
      check_stores(8'hFF);
      init_stores(8'hFF);
      traffic(8'hFF, 12, 12, 12, 50, 2);
      wait_quiet(20000, "traffic after a core reset");
      check_stores(8'hFF);
    end

    // in every cycle of a configuration transfer, with the shortest tick period
    apb_write(REG_TIMEOUT, 16);
    model.timeout_cycles = 16;
    model.errors_allowed = 1;
    clocks(100);
    for (int k = 0; k < 72; k++) begin
      pattern = (k % 2) ? 8'hF0 : 8'h3C;
      if (k % 3 == 0) pattern = 8'hFF;
      generation = model.generation;
      apb_write(REG_ENGINE_ENABLE, {24'h0, pattern});
      clocks(k);
      stim.enabled_mask = pattern;
      core_reset(k % 4 == 3);
      after_core_reset(pattern, generation, 1);
      wait_quiet(4000, "after a reset in a transfer");
      for (int e = 0; e < engine_total; e++) begin
        if (!pattern[e] && engine_ready_seen[e]) fail($sformatf("engine %0d ready although disabled", e));
      end
      if (k % 8 == 0) begin
        traffic(pattern, 6, 6, 4, 0, 0);
        wait_quiet(8000, "traffic after a reset in a transfer");
        forget_lost();
      end
    end
    apb_write(REG_ENGINE_ENABLE, 32'hFF);
    stim.enabled_mask = 8'hFF;
    wait_engines_ready(8'hFF, 2000);
    reset_flood = 0;
    init_stores(8'hFF);
    traffic(8'hFF, 20, 20, 20, 60, 0);
    wait_quiet(20000, "final traffic");
    check_stores(8'hFF);
    // the heads driven through every reset of this test are the only ones for another cluster
    apb_check(REG_DROP_NET, 0, 32'h0000_FFFF);
    $display("net_in flits driven through 76 core resets: %0d", flood_count);
    if (flood_count < 76 * (CORE_RESET_CYCLES + 5)) fail("bench: net_in was not driven through every core reset");
  endtask

  // --------------------------------------------------------------------------
  // APB reset alone
  // --------------------------------------------------------------------------

  task automatic test_reset_apb();
    bit [31:0] value;
    bit [4:0]  cluster;

    configure(5'd0, 8'hFF, 16);
    init_stores(8'hFF);
    model.errors_allowed = 1;
    response_delay_max   = 4;

    // in every cycle of a configuration transfer, cluster id and enables
    for (int k = 0; k < 10; k++) begin
      apb_write(REG_ENGINE_ENABLE, 0);
      clocks(200);
      cluster = 5'(rng.range(1, 31));
      apb_write(REG_CLUSTER_ID, {27'h0, cluster});
      repeat (k) @(posedge apb_pclk);
      #(APB_SKEW + 2.0 * (k % 3));
      cluster = 5'(rng.range(1, 31));
      apb_reset(1, REG_CLUSTER_ID, {27'h0, cluster});
      apb_check(REG_CLUSTER_ID, {27'h0, cluster});
      model.cluster_id = cluster;
      apb_write(REG_TIMEOUT, 16);
      apb_write(REG_ENGINE_ENABLE, 32'hFF);
      repeat (k) @(posedge apb_pclk);
      #(APB_SKEW + 2.0 * (k % 3));
      apb_reset(1, REG_CLUSTER_ID, {27'h0, cluster});
      apb_write(REG_TIMEOUT, 16);
      apb_write(REG_ENGINE_ENABLE, 32'hFF);
      apb_check(REG_ENGINE_ENABLE, 32'hFF);
      apb_check(REG_CLUSTER_ID, {27'h0, cluster});
      model.generation       = 0;
      model.generation_known = 1;
      clocks(300);
      wait_cluster_up(2000);
      wait_engines_ready(8'hFF, 2000);
      init_stores(8'hFF);
      traffic(8'hFF, 6, 8, 4, 70, 0);
      wait_quiet(8000, "traffic after an APB reset");
      check_stores(8'hFF);
    end

    // in mid-traffic, with cluster 0, which is also the reset value, so that the routing stays put
    configure(5'd0, 8'hFF, 16);
    init_stores(8'hFF);
    for (int iteration = 0; iteration < 3; iteration++) begin
      traffic(8'hFF, 16, 16, 20, 50, 2);
      clocks(rng.range(40, 300));
      // the reload after the reset carries generation 0, so open requests may end in error
      model.errors_allowed   = 1;
      model.check_generation = 0;
      for (int e = 0; e < engine_total; e++) begin
        foreach (model.outstanding[e][i]) begin
          if (!model.outstanding[e][i].local_target && !model.outstanding[e][i].responded) begin
            model.outstanding[e][i].may_error = 1;
          end
        end
      end
      apb_reset(1, REG_TIMEOUT, 16);
      apb_check(REG_TIMEOUT, 16);
      apb_check(REG_CLUSTER_ID, 0);
      apb_write(REG_ENGINE_ENABLE, 32'hFF);
      wait_quiet(20000, "traffic across an APB reset");
      apb_check(REG_STATUS, 32'h0000_0000, 32'h0000_0030);
      model.check_generation = 1;
      model.generation       = 0;
      model.generation_known = 1;
      forget_lost();
      check_stores(8'hFF);
      apb_check(REG_ENGINE_ENABLE, 32'hFF);
      traffic(8'hFF, 12, 12, 12, 50, 2);
      wait_quiet(20000, "traffic after an APB reset");
      check_stores(8'hFF);
    end
  endtask

  // --------------------------------------------------------------------------
  // Both resets together
  // --------------------------------------------------------------------------

  task automatic both_resets(bit [4:0] cluster);
    @(posedge apb_pclk);
    #(APB_SKEW);
    rst_n = 1'b0;
    apb_reset(1, REG_TIMEOUT, model.timeout_cycles);
    apb_write(REG_CLUSTER_ID, {27'h0, cluster});
    apb_write(REG_ENGINE_ENABLE, 32'hFF);
    while (!rst_n) @(posedge clk);
  endtask

  task automatic test_reset_both();
    rae_command c;
    rae_packet  saved;
    rae_packet  copy;
    int         n;
    bit [31:0]  value;
    line_t      pattern [4];

    configure(5'd7, 8'hFF, 128);
    init_stores(8'hFF);
    keep_responses_on_drop = 1;
    response_delay_max     = 4;

    // a get response still in the mesh across both resets
    for (int iteration = 0; iteration < 3; iteration++) begin
      hold_responses = 1;
      c = stim.single_command(3, OP_GET, stim.remote_tile(), 300, 2'd3, GET_FIRST + 16);
      push_command(c);
      wait_sent(c, 2000);
      saved = null;
      foreach (tx_queue[1][i]) if (f_dest(tx_queue[1][i].head()) == model.tile_of(3)) saved = tx_queue[1][i];
      hold_responses = 0;
      if (iteration > 0) begin
        traffic(8'hFF & ~8'h08, 20, 20, 20, 60, 0);
        clocks(rng.range(20, 200));
      end
      check_hold = 1;
      both_resets(5'd7);
      wait_cluster_up(4000);

      // released in the quiet period: the hub drops it, nothing is written or counted
      for (int l = 0; l < 4; l++) begin
        pattern[l] = rng.line();
        ls_push(3, 1, GET_FIRST + 16 + l, pattern[l]);
      end
      n = stale_sent;
      release_held_as_stale();
      recover_after_core_reset(8'hFF, 20000);
      if (model.generation != 2'd1) fail($sformatf("generation %0d after both resets, expected 1", model.generation));
      wait_stale_sent(n + 1, 4000);
      wait_quiet(20000, "after both resets");
      // the hub drops it uncounted unless engine 3 was already ready when it arrived
      if (iteration == 0) check_drop_stale(stale_to_ready ? 1 : 0, "stale response in the quiet period");

      // the same response once engine 3 is ready: dropped by the engine and counted
      clear_drop_stale();
      copy      = new();
      copy.flit = saved.flit;
      copy.stale = 1;
      n = stale_sent;
      tx_queue[1].push_back(copy);
      wait_stale_sent(n + 1, 4000);
      check_drop_stale(1, "stale response after both resets");
      for (int l = 0; l < 4; l++) ls_push(3, 0, GET_FIRST + 16 + l, '0);
      wait_quiet(20000, "stale response check");
      forget_lost();
      check_stores(8'hFF);
      init_stores(8'hFF);
      traffic(8'hFF, 20, 20, 20, 60, 2);
      wait_quiet(20000, "traffic after both resets");
      check_stores(8'hFF);
    end

    // in every cycle of a configuration transfer
    for (int k = 0; k < 8; k++) begin
      apb_write(REG_ENGINE_ENABLE, (k % 2) ? 32'h0F : 32'hFF);
      repeat (k) @(posedge apb_pclk);
      check_hold = 1;
      both_resets(5'd7);
      recover_after_core_reset(8'hFF, 20000);
      if (model.generation != 2'd1) fail($sformatf("generation %0d after both resets, expected 1", model.generation));
      wait_quiet(20000, "after both resets in a transfer");
      forget_lost();
    end
    init_stores(8'hFF);
    traffic(8'hFF, 20, 20, 20, 60, 0);
    wait_quiet(20000, "final traffic");
    check_stores(8'hFF);
  endtask

  // --------------------------------------------------------------------------
  // Staggered release of the spine's and the engines' resets
  // --------------------------------------------------------------------------

  // Figures of engine e alone. The put span and the fetch-and-add interval need
  // every credit of the engine's links in both directions.
  task automatic engine_figures(int e, output longint put, output longint outbound, output longint inbound,
                                output real faa);
    rae_command c;
    rae_packet  p;
    int         saved_cmd_gap;
    int         saved_ls_gap;
    int         saved_delay;
    int         saved_turnaround;
    int         count;

    saved_cmd_gap      = cmd_gap_percent;
    saved_ls_gap       = ls_gap_percent;
    saved_delay        = response_delay_max;
    saved_turnaround   = turnaround;
    cmd_gap_percent    = 0;
    ls_gap_percent     = 0;
    response_delay_max = 0;
    turnaround         = 3;
    count              = 34;

    put_span[e] = 0;
    push_command(stim.single_command(e, OP_PUT, stim.remote_tile(), 64, 2'd3, 16));
    push_fences(e, 1);
    wait_quiet(2000, "put span after a staggered reset");
    put = put_span[e];

    c = stim.single_command(e, OP_GET, stim.remote_tile(), 80, 2'd0, GET_FIRST + e);
    push_command(c);
    push_fences(e, 1);
    wait_quiet(2000, "outbound latency after a staggered reset");
    outbound = last_request_head[e] - 1 - c.accept_cycle - ENGINE_ISSUE_CYCLES;

    p = stim.make_router_request(e, OP_GET, ROUTER_FIRST, 2'd0, 0, 0, 0);
    router_send(p);
    wait_quiet(2000, "inbound latency after a staggered reset");
    inbound = last_get_data_head[e] - 1 - p.head_cycle - ENGINE_TURN_CYCLES - outbound;

    atomic_heads.delete();
    atomic_engine = e;
    for (int i = 0; i < count; i++) begin
      router_send(stim.make_router_request(e, OP_FAA, ROUTER_FIRST + i, 2'd0, i[0], rng.next64(), 0));
    end
    wait_quiet(4000, "fetch-and-adds after a staggered reset");
    if (atomic_heads.size() == count) faa = real'(atomic_heads[count - 1] - atomic_heads[0]) / real'(count - 1);
    else faa = 99.0;
    atomic_engine = -1;

    cmd_gap_percent    = saved_cmd_gap;
    ls_gap_percent     = saved_ls_gap;
    response_delay_max = saved_delay;
    turnaround         = saved_turnaround;
  endtask

  longint offset_put [8];
  longint offset_outbound [8];
  longint offset_inbound [8];
  real    offset_faa [8];

  // Core reset in mid-traffic whose engines leave reset 'offset' cycles after the
  // spine (negative: before it), counted at the synchronizer outputs. With 'moved'
  // at 0 to 7 only that engine is offset, and the others leave with the spine.
  task automatic offset_reset(int offset, int moved);
    bit [1:0] generation;
    int       held;
    int       stale_before;
    int       expected;
    longint   put;
    longint   outbound;
    longint   inbound;
    real      faa;
    string    what;

    what = (moved < 0) ? $sformatf("offset %0d, every engine", offset) :
                         $sformatf("offset %0d, engine %0d", offset, moved);
    $display("staggered reset: %s", what);

    // traffic in flight
    generation         = model.generation;
    response_delay_max = 4;
    traffic(8'hFF, 16, 16, 20, 50, 2);
    clocks(rng.range(60, 400));

    // reset with the hold
    spine_hold_cycles = (offset < 0) ? -offset : 0;
    for (int e = 0; e < engine_total; e++) begin
      if (moved < 0 || e == moved) engine_hold_cycles[e] = (offset > 0) ? offset : 0;
      else                         engine_hold_cycles[e] = spine_hold_cycles;
    end
    check_hold = 1;
    core_reset(rng.chance(50));
    clocks(16);
    for (int e = 0; e < engine_total; e++) begin
      expected = (moved < 0 || e == moved) ? offset : 0;
      if (engine_release_cycle[e] - spine_release_cycle != longint'(expected)) begin
        fail($sformatf("%s: engine %0d left reset %0d cycles after the spine, planned %0d", what, e,
                       engine_release_cycle[e] - spine_release_cycle, expected));
      end
      engine_hold_cycles[e] = 0;
    end
    spine_hold_cycles = 0;

    // recovery, with the responses held in the mesh dropped as stale afterwards
    wait_cluster_up(4000);
    held = 0;
    foreach (tx_queue[1][i]) held++;
    after_core_reset(8'hFF, generation, 1);
    wait_quiet(8000, "after a staggered reset");
    clear_drop_stale();
    stale_before = stale_sent;
    release_held_as_stale();
    wait_stale_sent(stale_before + held, 4000);
    check_drop_stale(held, "stale responses after a staggered reset");
    forget_lost();
    check_stores(8'hFF);
    init_stores(8'hFF);

    // every link's credits and latencies as before the reset
    for (int e = 0; e < engine_total; e++) begin
      engine_figures(e, put, outbound, inbound, faa);
      if (put != offset_put[e] || outbound != offset_outbound[e] || inbound != offset_inbound[e] ||
          faa > offset_faa[e] + 0.01) begin
        fail($sformatf("%s: engine %0d put %0d cycles, outbound %0d, inbound %0d, fetch-and-add %0.2f, against %0d, %0d, %0d, %0.2f before",
                       what, e, put, outbound, inbound, faa, offset_put[e], offset_outbound[e], offset_inbound[e],
                       offset_faa[e]));
      end
    end

    // traffic in both directions
    traffic(8'hFF, 12, 12, 12, 50, 2);
    wait_quiet(20000, "traffic after a staggered reset");
    check_stores(8'hFF);
  endtask

  task automatic test_reset_offsets();
    if (!reset_hold_bound) begin
      fail("reset_offsets needs rae_reset_hold (tb/reset_offsets.sh), which is not compiled in, so no offset can be applied");
      finish_bench();
    end

    // 128 cycles per tick, as in the core reset run
    configure(5'd9, 8'hFF, 128);
    init_stores(8'hFF);
    keep_responses_on_drop = 1;
    for (int e = 0; e < engine_total; e++) begin
      engine_figures(e, offset_put[e], offset_outbound[e], offset_inbound[e], offset_faa[e]);
      $display("engine %0d before: put %0d cycles, outbound %0d, inbound %0d, fetch-and-add %0.2f", e, offset_put[e],
               offset_outbound[e], offset_inbound[e], offset_faa[e]);
      if (offset_put[e] != 9 || offset_faa[e] > 2.0) begin
        fail($sformatf("engine %0d before the staggered resets: put %0d cycles, fetch-and-add %0.2f", e, offset_put[e],
                       offset_faa[e]));
      end
    end

    // every engine, then one engine against the spine and the others
    for (int offset = -4; offset <= 4; offset++) offset_reset(offset, -1);
    for (int offset = -4; offset <= 4; offset++) offset_reset(offset, (offset + 4) % engine_total);
  endtask
