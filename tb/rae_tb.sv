// ----------------------------------------------------------------------------
// rae_tb.sv
// Cluster testbench with cores, mesh router and APB
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module rae_tb;

  import rae_ref_model::*;
  import rae_tb_stimulus::*;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic          clk;
  logic          rst_n;
  logic          apb_pclk;
  logic          apb_presetn;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          net_out_valid;
  logic [79:0]   net_out_flit;
  logic [1:0]    net_out_credit;
  logic          net_in_valid;
  logic [79:0]   net_in_flit;
  logic [1:0]    net_in_credit;
  logic          net_cluster_up;
  logic          net_router_up;
  logic [7:0]    core_cmd_valid;
  logic [7:0]    core_cmd_ready;
  logic [1023:0] core_cmd_data;
  logic [7:0]    core_cpl_valid;
  logic [7:0]    core_cpl_ready;
  logic [639:0]  core_cpl_data;
  logic [7:0]    core_ls_valid;
  logic [7:0]    core_ls_ready;
  logic [7:0]    core_ls_write;
  logic [79:0]   core_ls_addr;
  logic [1023:0] core_ls_wdata;
  logic [127:0]  core_ls_wstrb;
  logic [7:0]    core_ls_rvalid;
  logic [1023:0] core_ls_rdata;
  logic          scan_en;
  logic [36:0]   scan_in;
  logic [36:0]   scan_out;

  rae_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .net_out_valid  (net_out_valid),
    .net_out_flit   (net_out_flit),
    .net_out_credit (net_out_credit),
    .net_in_valid   (net_in_valid),
    .net_in_flit    (net_in_flit),
    .net_in_credit  (net_in_credit),
    .net_cluster_up (net_cluster_up),
    .net_router_up  (net_router_up),
    .core_cmd_valid (core_cmd_valid),
    .core_cmd_ready (core_cmd_ready),
    .core_cmd_data  (core_cmd_data),
    .core_cpl_valid (core_cpl_valid),
    .core_cpl_ready (core_cpl_ready),
    .core_cpl_data  (core_cpl_data),
    .core_ls_valid  (core_ls_valid),
    .core_ls_ready  (core_ls_ready),
    .core_ls_write  (core_ls_write),
    .core_ls_addr   (core_ls_addr),
    .core_ls_wdata  (core_ls_wdata),
    .core_ls_wstrb  (core_ls_wstrb),
    .core_ls_rvalid (core_ls_rvalid),
    .core_ls_rdata  (core_ls_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CLUSTER_ID    = 12'h004;
  localparam bit [11:0] REG_ENGINE_ENABLE = 12'h008;
  localparam bit [11:0] REG_TIMEOUT       = 12'h00C;
  localparam bit [11:0] REG_STATUS        = 12'h010;
  localparam bit [11:0] REG_DROP_NET      = 12'h014;
  localparam bit [11:0] REG_DROP_STALE    = 12'h018;

  localparam bit [31:0] ID_VALUE          = 32'h5241_4501;

  localparam int ENGINE_ISSUE_CYCLES = 4;
  localparam int ENGINE_TURN_CYCLES  = 6;
  localparam int LS_READ_LATENCY     = 3;
  localparam int NET_IN_DEPTH        = 8;
  localparam int CORE_RESET_CYCLES   = 9;
  localparam int APB_RESET_CYCLES    = 4;
  localparam int COUNTERS            = 16;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // apb_pclk is asynchronous to clk, with an offset that keeps its edges away from clk edges
  initial begin
    apb_pclk = 1'b0;
    #3.3;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  // engines, and the local-store regions that the stimulus initialises
  int               engine_total;
  // tracker entries of the engine as built, which the whole-table cases fill
  int               engine_tags;
  int               region_first [4];
  int               region_last [4];

  rae_cluster_model model;
  rae_random        rng;
  rae_stimulus      stim;
  string            test_name;
  int               seed;
  longint           cycle;

  // judging windows
  bit               checks_on;
  longint           ignore_until;
  longint           quiet_from;
  longint           quiet_until;
  longint           spine_quiet_until;
  longint           ready_not_before;
  bit               in_core_reset;
  int               reset_low_edges;
  longint           reset_release_cycle;
  bit               check_hold;
  bit               check_served_after_ready;
  bit [7:0]         closed_mask;
  bit               engine_ready_seen [8];

  // core agents
  rae_command       cmd_queue [8][$];
  int               cmd_beat [8];
  bit [7:0]         cmd_valid_q;
  bit [1023:0]      cmd_data_q;
  bit [7:0]         cmd_probe;
  int               cmd_gap_percent;
  bit [7:0]         cpl_ready_q;
  int               cpl_ready_percent;
  bit [7:0]         cpl_stall_seen;
  bit [79:0]        cpl_stall_data [8];

  bit               ls_write_q [8][$];
  bit [9:0]         ls_line_q [8][$];
  line_t            ls_data_q [8][$];
  bit [15:0]        ls_strb_q [8][$];
  longint           ls_due [8][$];
  line_t            ls_expect [8][$];
  bit               ls_known [8][$];
  bit [9:0]         ls_rline [8][$];
  bit [7:0]         ls_valid_q;
  bit [7:0]         ls_write_bit_q;
  bit [79:0]        ls_addr_q;
  bit [1023:0]      ls_wdata_q;
  bit [127:0]       ls_wstrb_q;
  int               ls_wait [8];
  int               ls_wait_limit;
  int               ls_run [8];
  bit               ls_streak_check;
  int               ls_wait_worst;
  line_t            ls_seen [8][int];
  bit [9:0]         recent_write_line [8][$];
  longint           recent_write_cycle [8][$];
  int               ls_gap_percent;

  // mesh router
  bit               router_active;
  bit               router_up_q;
  bit               link_up;
  longint           link_down_cycle;
  longint           outage_edge;
  int               turnaround;
  int               router_depth;
  int               out_credits_held [2];
  int               out_occupancy [2];
  longint           out_credit_due [2][$];
  int               out_initial [2];
  bit [1:0]         out_credit_q;
  // credits for drained entries still to return (-1 for no limit), reloaded at out_quota_edge
  int               out_credit_quota [2];
  longint           out_quota_edge [2];
  int               out_quota_next [2];
  int               stall_percent;
  int               stall_left;
  flit_t            rx_flits [2][$];
  longint           rx_head_cycle [2];
  bit               rx_bubble_with_credit [2];
  int               in_credits [2];
  longint           in_credit_due [2][$];
  int               in_credit_total [2];
  int               in_flit_total [2];
  rae_packet        tx_queue [2][$];
  rae_packet        tx_current [2];
  int               tx_index [2];
  int               tx_last_class;
  bit               in_valid_q;
  flit_t            in_flit_q;
  int               response_delay_max;
  bit               hold_responses;
  bit               drop_responses;
  int               drop_tag_parity;
  int               error_status_percent;
  bit               keep_responses_on_drop;
  bit               router_maybe_lost [int];
  int               pause_responses;
  int               response_spacing;
  longint           response_next [8];
  bit               watch [int];
  bit [63:0]        watched [int];
  rae_packet        watched_packet [int];
  bit               cpl_watch [int];
  bit [63:0]        cpl_watched [int];
  bit               trace_reads;
  longint           last_write_cycle [int];
  line_t            read_trace [int][$];
  int               stale_sent;
  bit               stale_to_ready;
  // requests held for the link's return, and the net_ pins at each edge
  rae_packet        relink_queue [$];
  bit               port_trace_on;
  bit [14:0]        port_trace [longint];

  // measurements
  longint           put_span [8];
  longint           last_request_head [8];
  longint           last_get_data_head [8];
  longint           atomic_heads [$];
  int               atomic_engine;
  bit               r3_check;

  // net_in flits and net_out credits driven through a core reset
  bit               reset_flood;
  bit               flooding;
  longint           flood_last;
  longint           flood_count;

  // reset offsets, applied by rae_reset_hold where that module is compiled in
  bit               reset_hold_bound;
  int               spine_hold_cycles;
  int               engine_hold_cycles [8];
  longint           spine_release_cycle;
  longint           engine_release_cycle [8];
  bit               spine_held;
  bit [7:0]         engine_held;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  task automatic finish_bench();
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", model.errors);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (model != null) begin
      if (model.errors >= 20) begin
        $display("too many errors, stopping at cycle %0d", cycle);
        finish_bench();
      end
    end
  end

  // net_ outputs must only move at clock edges, even for an asynchronous rst_n
  realtime last_clk_edge;

  always @(posedge clk) last_clk_edge = $realtime;

  always @(net_out_valid or net_out_flit or net_in_credit or net_cluster_up) begin
    if (checks_on && $realtime != last_clk_edge) begin
      fail($sformatf("net_ output changed at %0t, away from the clock edge at %0t", $realtime, last_clk_edge));
    end
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic bit judging();
    return checks_on && cycle >= ignore_until;
  endfunction

  function automatic bit quiet();
    return checks_on && cycle >= quiet_from && cycle <= quiet_until;
  endfunction

  // The spine leaves reset one edge after the engines, a second one if its first stage resolves late
  function automatic bit spine_quiet();
    return checks_on && cycle >= quiet_from && cycle <= spine_quiet_until;
  endfunction


  function automatic int router_key(rae_packet p);
    return int'({f_source(p.head()), f_tag(p.head())});
  endfunction

  // --------------------------------------------------------------------------
  // Per-cycle process: cores, router, monitors
  // --------------------------------------------------------------------------

  task automatic enter_core_reset();
    in_core_reset    = 1;
    ignore_until     = cycle + 6;
    quiet_from       = cycle + 6;
    quiet_until      = 64'h7FFF_FFFF_FFFF_FFFF;
    spine_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    flooding         = reset_flood;
    for (int e = 0; e < engine_total; e++) begin
      cmd_queue[e].delete();
      cmd_beat[e] = 0;
      ls_write_q[e].delete();
      ls_line_q[e].delete();
      ls_data_q[e].delete();
      ls_strb_q[e].delete();
      ls_due[e].delete();
      ls_expect[e].delete();
      ls_known[e].delete();
      ls_rline[e].delete();
      ls_wait[e]           = 0;
      engine_ready_seen[e] = 0;
    end
    stim.flush();
    cmd_valid_q = '0;
    ls_valid_q  = '0;
    // router requests in flight die with the engines
    foreach (stim.router_busy[k]) router_mark_lost(k);
    for (int e = 0; e < engine_total; e++) begin
      foreach (recent_write_line[e][i]) model.mem.forget(e, recent_write_line[e][i]);
      recent_write_line[e].delete();
      recent_write_cycle[e].delete();
    end
    model.core_reset();
  endtask

  task automatic first_access_after_reset();
    for (int e = 0; e < engine_total; e++) begin
      if (stim.enabled_mask[e]) begin
        ls_push(e, 1, PRIVATE_FIRST, rng.line());
        ls_push(e, 0, PRIVATE_FIRST, '0);
        push_fences(e, 1);
      end
    end
  endtask

  task automatic core_edge(int e);
    bit        judge;
    bit        accepted;
    bit        ls_accepted;
    bit [79:0] cpl;

    judge = judging();

    // outputs of an engine whose reset is held past its synchronizer
    if (engine_held[e] && (core_cmd_ready[e] || core_ls_ready[e] || core_cpl_valid[e] || core_ls_rvalid[e])) begin
      fail($sformatf("engine %0d ready or valid output high while its reset is held", e));
    end

    // command port
    accepted = cmd_valid_q[e] && core_cmd_ready[e];
    if (judge && core_cmd_ready[e] && !in_core_reset && !quiet() && !engine_ready_seen[e]) begin
      engine_ready_seen[e]  = 1;
      if (check_hold && cycle < ready_not_before) begin
        fail($sformatf("engine %0d command ready %0d cycles after reset, before two timeout periods", e,
                       cycle - reset_release_cycle));
      end
    end
    if (judge && quiet() && (core_cmd_ready[e] || core_ls_ready[e])) begin
      fail($sformatf("engine %0d ready output high while in reset", e));
    end
    if (judge && accepted && closed_mask[e]) fail($sformatf("engine %0d accepted a command after it was disabled", e));
    if (judge && accepted) begin
      if (quiet() || cmd_probe[e]) begin
        fail($sformatf("engine %0d accepted a command while in reset", e));
      end else if (cmd_queue[e].size() > 0) begin
        rae_command c;
        c = cmd_queue[e][0];
        if (cmd_beat[e] == 0) begin
          stim.accepted(e, c.id);
          model.accept(c, cycle);
        end
        if (cmd_beat[e] + 1 >= c.beats()) begin
          void'(cmd_queue[e].pop_front());
          cmd_beat[e] = 0;
        end else begin
          cmd_beat[e]++;
        end
      end
    end
    if (!accepted && cmd_valid_q[e] && !(cmd_probe[e] && !in_core_reset)) begin
      // hold the beat until it is taken
    end else begin
      cmd_valid_q[e] = 0;
      cmd_probe[e]   = 0;
      if (quiet() && in_core_reset) begin
        cmd_valid_q[e]            = 1;
        cmd_probe[e]              = 1;
        cmd_data_q[128 * e +: 128] = {124'h0, OP_FENCE};
      end else if (!in_core_reset && cmd_queue[e].size() > 0 && cmd_queue[e][0].present_at <= cycle &&
                   (cycle + 1 == reset_release_cycle || !rng.chance(cmd_gap_percent))) begin
        cmd_valid_q[e]            = 1;
        cmd_data_q[128 * e +: 128] = cmd_queue[e][0].beat(cmd_beat[e]);
      end
    end

    // completion port
    cpl = core_cpl_data[80 * e +: 80];
    if (judge && quiet() && core_cpl_valid[e]) fail($sformatf("engine %0d completion valid while in reset", e));
    if (judge && !quiet() && cpl_stall_seen[e]) begin
      if (!core_cpl_valid[e] || cpl != cpl_stall_data[e]) fail($sformatf("engine %0d completion withdrawn or changed while stalled", e));
    end
    cpl_stall_seen[e] = 0;
    if (judge && !quiet() && core_cpl_valid[e]) begin
      if (cpl_ready_q[e]) begin
        if (cpl_watch.exists(e * 256 + int'(cpl[71:64]))) cpl_watched[e * 256 + int'(cpl[71:64])] = cpl[63:0];
        model.completion(e, cpl, cycle);
      end else begin
        cpl_stall_seen[e] = 1;
        cpl_stall_data[e] = cpl;
      end
    end
    cpl_ready_q[e] = rng.chance(cpl_ready_percent);

    // local-store port
    ls_accepted = ls_valid_q[e] && core_ls_ready[e];
    if (judge && ls_accepted) begin
      if (quiet()) begin
        fail($sformatf("engine %0d accepted a local-store access while in reset", e));
      end else if (ls_write_q[e].size() > 0) begin
        bit       w;
        bit [9:0] line;
        w    = ls_write_q[e].pop_front();
        line = ls_line_q[e].pop_front();
        if (w) begin
          model.mem.write(e, line, ls_data_q[e].pop_front(), ls_strb_q[e].pop_front());
          last_write_cycle[e * LINES + int'(line)] = cycle;
          recent_write_line[e].push_back(line);
          recent_write_cycle[e].push_back(cycle);
          while (recent_write_cycle[e].size() > 0 && recent_write_cycle[e][0] + 8 < cycle) begin
            void'(recent_write_line[e].pop_front());
            void'(recent_write_cycle[e].pop_front());
          end
        end else begin
          void'(ls_data_q[e].pop_front());
          void'(ls_strb_q[e].pop_front());
          ls_due[e].push_back(cycle + LS_READ_LATENCY + 1);
          ls_expect[e].push_back(model.mem.read(e, line));
          ls_known[e].push_back(model.mem.stable(e, line));
          ls_rline[e].push_back(line);
        end
      end
    end
    if (judge && core_ls_rvalid[e]) begin
      if (quiet()) begin
        fail($sformatf("engine %0d read data valid while in reset", e));
      end else if (ls_due[e].size() == 0) begin
        fail($sformatf("engine %0d read data without a read", e));
      end else begin
        longint due;
        line_t  value;
        bit     known;
        bit [9:0] line;
        due   = ls_due[e].pop_front();
        value = ls_expect[e].pop_front();
        known = ls_known[e].pop_front();
        line  = ls_rline[e].pop_front();
        if (due != cycle) fail($sformatf("engine %0d read of line %0d returned %0d cycles late", e, line, cycle - due));
        ls_seen[e][int'(line)] = core_ls_rdata[128 * e +: 128];
        if (trace_reads) read_trace[e * LINES + int'(line)].push_back(core_ls_rdata[128 * e +: 128]);
        if (known && core_ls_rdata[128 * e +: 128] != value) begin
          fail($sformatf("engine %0d line %0d read %h, expected %h", e, line, core_ls_rdata[128 * e +: 128], value));
        end
      end
    end
    if (judge && ls_due[e].size() > 0 && ls_due[e][0] < cycle) begin
      fail($sformatf("engine %0d read of line %0d returned no data", e, ls_rline[e][0]));
      void'(ls_due[e].pop_front());
      void'(ls_expect[e].pop_front());
      void'(ls_known[e].pop_front());
      void'(ls_rline[e].pop_front());
    end
    // without read-modify-writes the core is refused only after three accesses in a row
    if (ls_accepted) begin
      ls_run[e]++;
    end else if (ls_valid_q[e]) begin
      if (judge && ls_streak_check && ls_run[e] > 0 && ls_run[e] < 3) begin
        fail($sformatf("engine %0d local-store request refused after %0d accesses in a row", e, ls_run[e]));
      end
      ls_run[e] = 0;
    end
    if (judge && ls_valid_q[e] && !ls_accepted && !in_core_reset && cycle > quiet_until + 2) begin
      ls_wait[e]++;
      if (ls_wait[e] > ls_wait_worst) ls_wait_worst = ls_wait[e];
      // accepted within N cycles of raising valid means at most N-1 edges without ready
      if (ls_wait[e] == ls_wait_limit) begin
        fail($sformatf("engine %0d local-store request not accepted within %0d cycles", e, ls_wait_limit));
      end
    end else begin
      ls_wait[e] = 0;
    end
    if (!ls_accepted && ls_valid_q[e]) begin
      // hold
    end else begin
      ls_valid_q[e] = 0;
      if (!in_core_reset && ls_write_q[e].size() > 0 &&
          (cycle + 1 == reset_release_cycle || !rng.chance(ls_gap_percent))) begin
        ls_valid_q[e]               = 1;
        ls_write_bit_q[e]           = ls_write_q[e][0];
        ls_addr_q[10 * e +: 10]     = ls_line_q[e][0];
        ls_wdata_q[128 * e +: 128]  = ls_data_q[e][0];
        ls_wstrb_q[16 * e +: 16]    = ls_strb_q[e][0];
      end
    end
  endtask

  // A router request that the cluster may drop has an optional response and unknown lines
  function automatic void router_mark_lost(int k);
    router_maybe_lost[k] = 1;
    if (model.expected_pins.exists(k)) begin
      int pins [$];
      pins = model.expected_pins[k];
      foreach (pins[i]) model.mem.forget(pins[i] / LINES, 10'(pins[i] % LINES));
    end
  endfunction

  // Router side of the link state
  task automatic router_link_drop();
    link_down_cycle = cycle;
    for (int c = 0; c < 2; c++) begin
      out_credits_held[c] = 0;
      out_occupancy[c]    = 0;
      out_credit_due[c].delete();
      out_initial[c]      = 0;
      rx_flits[c].delete();
      in_credits[c]       = 0;
      in_credit_due[c].delete();
      in_credit_total[c]  = 0;
      in_flit_total[c]    = 0;
      if (tx_current[c] != null) begin
        if (c == 0) begin
          stim.router_busy.delete(router_key(tx_current[c]));
          model.drop_expected(router_key(tx_current[c]), 1);
        end else if (!tx_current[c].stale) begin
          model.response_lost(f_dest(tx_current[c].head()), int'(f_tag(tx_current[c].head())));
        end
        tx_current[c] = null;
      end
    end
    // the router discards what waits for the cluster, so no request outlives the link
    foreach (tx_queue[0][i]) stim.router_busy.delete(router_key(tx_queue[0][i]));
    tx_queue[0].delete();
    if (!keep_responses_on_drop) begin
      foreach (tx_queue[1][i]) begin
        if (!tx_queue[1][i].stale) model.response_lost(f_dest(tx_queue[1][i].head()), int'(f_tag(tx_queue[1][i].head())));
      end
      tx_queue[1].delete();
    end else begin
      // responses still at their targets in the mesh, released later by the test as stale
      foreach (tx_queue[1][i]) begin
        tx_queue[1][i].stale = 1;
        tx_queue[1][i].held  = 1;
      end
    end
    // requests already inside the cluster may be lost with their responses
    foreach (stim.router_busy[k]) router_mark_lost(k);
    model.link_down(cycle);
    model.link_is_down = 1;
    in_valid_q = 0;
  endtask

  task automatic router_packet(int c, longint head_cycle);
    rae_packet p;
    flit_t     h;
    p            = new();
    p.flit       = rx_flits[c];
    p.head_cycle = head_cycle;
    p.tail_cycle = cycle;
    h            = p.head();
    rx_flits[c].delete();

    if (c == 0) begin
      rae_packet r;
      int        e;
      e = int'(f_source(h)[2:0]);
      if (f_op(h) > OP_CAS) begin
        fail($sformatf("request class carries %s", op_name(f_op(h))));
        return;
      end
      last_request_head[e] = head_cycle;
      if (f_op(h) == OP_PUT) put_span[e] = cycle - head_cycle + 1;
      if (r3_check && rx_bubble_with_credit[0]) begin
        fail($sformatf("request from engine %0d stretched to %0d cycles at net_out while the router had credit", e,
                       cycle - head_cycle + 1));
      end
      r = model.request_at_port(p, cycle);
      if (r != null && model.last_request != null && model.last_request.response_at >= 0) begin
        // planned response
        r.not_before = model.last_request.response_at;
        r.exact      = 1;
        if (r.not_before <= cycle) fail($sformatf("%s left net_out only after its planned response at cycle %0d",
                                                  model.last_request.describe(), r.not_before));
        tx_queue[1].push_back(r);
      end else if (r != null) begin
        if (drop_responses || (drop_tag_parity >= 0 && int'(f_tag(r.head())) % 2 == drop_tag_parity)) begin
          model.response_lost(f_dest(r.head()), int'(f_tag(r.head())));
        end else begin
          if (rng.chance(error_status_percent) && f_op(r.head()) != OP_GET_DATA) begin
            r.flit[0][37] = 1'b1;
            model.response_error(f_dest(r.head()), int'(f_tag(r.head())));
          end
          r.not_before = cycle + rng.range(0, response_delay_max);
          if (response_spacing > 0) begin
            // responses to each engine leave the mesh in request order, spaced apart
            if (r.not_before < response_next[e]) r.not_before = response_next[e];
            response_next[e] = r.not_before + response_spacing;
          end
          if (pause_responses > 0) begin
            r.pause_after  = 1;
            r.pause_cycles = pause_responses;
          end
          r.held       = hold_responses;
          // a held response may come after its entry timed out
          if (hold_responses) model.response_lost(f_dest(r.head()), int'(f_tag(r.head())));
          tx_queue[1].push_back(r);
        end
      end
    end else begin
      int e;
      int k;
      e = int'(f_source(h)[2:0]);
      k = int'({f_dest(h), f_tag(h)});
      if (f_op(h) < OP_PUT_ACK) begin
        fail($sformatf("response class carries %s", op_name(f_op(h))));
        return;
      end
      if (!model.is_local(f_source(h))) fail($sformatf("response at net_out with foreign source %02h", f_source(h)));
      if (check_served_after_ready && !engine_ready_seen[e]) begin
        fail($sformatf("engine %0d answered a request before its configuration reload", e));
      end
      if (f_op(h) == OP_GET_DATA) last_get_data_head[e] = head_cycle;
      if (f_op(h) == OP_ATOMIC_DATA && e == atomic_engine) atomic_heads.push_back(head_cycle);
      if (watch.exists(k)) begin
        watched[k]        = p.flit[p.flit.size() - 1][63:0];
        watched_packet[k] = p;
      end
      if (router_maybe_lost.exists(k) && !model.expected.exists(k)) begin
        router_maybe_lost.delete(k);
        stim.router_busy.delete(k);
        return;
      end
      model.response_at_port(p, cycle);
      stim.router_busy.delete(k);
      router_maybe_lost.delete(k);
    end
  endtask

  task automatic router_edge();
    bit    up_now;
    bit    was_up;
    bit    judge;
    bit    framed;
    flit_t f;

    // the link is up at an edge when both wires are high at that edge
    judge  = judging();
    was_up = link_up;
    up_now = router_active && judge && net_cluster_up === 1'b1 && net_router_up === 1'b1 && !in_core_reset;
    if (was_up && !up_now) router_link_drop();
    if (!was_up && up_now) begin
      for (int c = 0; c < 2; c++) out_initial[c] = router_depth;
      model.link_is_down = 0;

      // Requests held for the link's return count as busy only from now, so that
      // the drop just before does not excuse their responses.
      foreach (relink_queue[i]) begin
        stim.router_busy[router_key(relink_queue[i])] = 1;
        relink_queue[i].not_before = cycle;
        tx_queue[0].push_back(relink_queue[i]);
      end
      relink_queue.delete();
    end
    link_up = up_now;

    // pins at this edge, net_in_credit in bits 14:13
    if (port_trace_on) begin
      port_trace[cycle] = {net_in_credit, net_out_valid, net_out_valid ? net_out_flit[79:77] : 3'b000,
                           (net_out_valid && net_out_flit[78]) ? net_out_flit[3:0] : 4'h0, net_out_credit,
                           net_in_valid, net_in_valid ? net_in_flit[79:78] : 2'b00};
    end

    if (spine_held && (net_out_valid || net_in_credit != 0 || net_cluster_up)) begin
      fail("net_ output high while the spine's reset is held");
    end
    if (judge && spine_quiet()) begin
      if (net_out_valid) fail("net_out_valid while in reset");
      if (net_in_credit != 0) fail("net_in_credit while in reset");
      if (net_cluster_up) fail("net_cluster_up while in reset");
    end

    // net_out
    if (up_now && net_out_valid) begin
      int c;
      f = net_out_flit;
      c = int'(f_response(f));
      if (out_credits_held[c] <= 0) begin
        fail($sformatf("net_out flit of class %0d sent without credit", c));
      end else begin
        out_credits_held[c]--;
      end
      out_occupancy[c]++;
      if (f[67:64] != 0) fail("net_out flit with reserved bits set");
      if (f_error(f)) fail("net_out flit with the error bit set");
      // a flit that starts no packet is counted in the buffer and not framed
      framed = rx_flits[c].size() > 0 || f_head(f);
      if (rx_flits[c].size() == 0) begin
        if (!framed) fail($sformatf("net_out class %0d packet starts without a head at cycle %0d", c, cycle));
        rx_head_cycle[c]         = cycle;
        rx_bubble_with_credit[c] = 0;
      end else begin
        if (f_head(f)) fail($sformatf("net_out class %0d head inside a packet", c));
        if (f_dest(f) != f_dest(rx_flits[c][0])) fail($sformatf("net_out class %0d destination changed inside a packet", c));
      end
      if (f_head(f) && f[63:38] != 0) fail("net_out head with reserved payload bits set");
      if (f_head(f) && f_len(f) != 0 && !(f_op(f) inside {OP_PUT, OP_GET, OP_GET_DATA})) begin
        fail($sformatf("net_out %s head from %02h with length %0d", op_name(f_op(f)), f_source(f), f_len(f)));
      end
      if (framed) begin
        rx_flits[c].push_back(f);
        if (f_tail(f)) begin
          if (rx_flits[c].size() != flits_of(f_op(rx_flits[c][0]), f_len(rx_flits[c][0]))) begin
            fail($sformatf("net_out %s packet of %0d flits", op_name(f_op(rx_flits[c][0])), rx_flits[c].size()));
            rx_flits[c].delete();
          end else begin
            router_packet(c, rx_head_cycle[c]);
          end
        end else if (rx_flits[c].size() >= flits_of(f_op(rx_flits[c][0]), f_len(rx_flits[c][0]))) begin
          fail($sformatf("net_out %s packet without its tail", op_name(f_op(rx_flits[c][0]))));
          rx_flits[c].delete();
        end
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (rx_flits[c].size() > 0 && !(net_out_valid && int'(net_out_flit[79]) == c) && out_credits_held[c] >= 2) begin
        rx_bubble_with_credit[c] = 1;
      end
    end

    // router buffer drain and credit return
    if (stall_left > 0) begin
      stall_left--;
    end else if (rng.chance(stall_percent)) begin
      stall_left = rng.range(1, 12);
    end
    for (int c = 0; c < 2; c++) begin
      if (out_occupancy[c] > 0 && stall_left == 0) begin
        out_occupancy[c]--;
        out_credit_due[c].push_back(cycle + turnaround);
      end

      // a quota limits the credits for drained entries, not the grant at link-up
      if (cycle == out_quota_edge[c]) out_credit_quota[c] = out_quota_next[c];
      out_credit_q[c] = 0;
      if (link_up) begin
        if (out_initial[c] > 0) begin
          out_credit_q[c] = 1;
          out_initial[c]--;
        end else if (out_credit_quota[c] != 0 && out_credit_due[c].size() > 0 && out_credit_due[c][0] <= cycle) begin
          out_credit_q[c] = 1;
          void'(out_credit_due[c].pop_front());
          if (out_credit_quota[c] > 0) out_credit_quota[c]--;
        end
      end
      if (out_credit_q[c]) out_credits_held[c]++;
    end

    // credits from the cluster
    for (int c = 0; c < 2; c++) begin
      if (judge && router_active && net_in_credit[c]) begin
        if (!net_cluster_up && !in_core_reset) begin
          fail($sformatf("net_in_credit[%0d] while net_cluster_up is low", c));
        end else if (!link_up) begin
          if (cycle > link_down_cycle + 6) fail($sformatf("net_in_credit[%0d] while the link is down", c));
        end else begin
          in_credit_total[c]++;
          if (in_credit_total[c] > NET_IN_DEPTH + in_flit_total[c]) begin
            fail($sformatf("net_in class %0d credits exceed the input buffer", c));
          end
          in_credit_due[c].push_back(cycle + turnaround);
        end
      end
      while (in_credit_due[c].size() > 0 && in_credit_due[c][0] <= cycle) begin
        void'(in_credit_due[c].pop_front());
        in_credits[c]++;
      end
    end

    // net_in
    in_valid_q = 0;
    if (link_up) begin
      bit ready [2];
      int pick;
      int due;
      int due_index;

      // planned packets first, each in its own cycle
      due       = -1;
      due_index = -1;
      for (int c = 0; c < 2; c++) begin
        foreach (tx_queue[c][i]) begin
          if (due < 0 && tx_queue[c][i].exact && !tx_queue[c][i].held && tx_queue[c][i].not_before <= cycle) begin
            due       = c;
            due_index = i;
          end
        end
      end
      if (due >= 0) begin
        if (tx_queue[due][due_index].not_before != cycle || tx_current[due] != null || in_credits[due] == 0) begin
          fail($sformatf("bench: planned class %0d packet for cycle %0d left at cycle %0d", due,
                         tx_queue[due][due_index].not_before, cycle));
        end
        if (tx_current[due] != null || in_credits[due] == 0) due = -1;
      end

      for (int c = 0; c < 2; c++) begin
        ready[c] = 0;
        if (in_credits[c] > 0) begin
          if (tx_current[c] != null) begin
            // a packet paused inside keeps its class until it resumes
            ready[c] = !(tx_index[c] == tx_current[c].pause_after && cycle < tx_current[c].resume_cycle);
          end else begin
            foreach (tx_queue[c][i]) begin
              if (!tx_queue[c][i].held && tx_queue[c][i].not_before <= cycle) ready[c] = 1;
            end
          end
        end
      end
      pick = -1;
      if (ready[0] && ready[1]) pick = (tx_last_class == 0) ? 1 : 0;
      else if (ready[0]) pick = 0;
      else if (ready[1]) pick = 1;
      if (due >= 0) begin
        pick                        = due;
        tx_current[pick]            = tx_queue[pick][due_index];
        tx_index[pick]              = 0;
        tx_current[pick].head_cycle = cycle;
        tx_queue[pick].delete(due_index);
        if (pick == 0 && !tx_current[pick].stale) void'(model.router_request(tx_current[pick]));
      end else if (pick >= 0) begin
        if (tx_current[pick] == null) begin
          int found;
          found = -1;
          foreach (tx_queue[pick][i]) begin
            if (found < 0 && !tx_queue[pick][i].held && tx_queue[pick][i].not_before <= cycle) found = i;
          end
          tx_current[pick] = tx_queue[pick][found];
          tx_queue[pick].delete(found);
          // the mesh loses a response whose request has already timed out, so that none arrives late
          if (pick == 1) begin
            while (tx_current[pick] != null) begin
              if (tx_current[pick].stale) break;
              if (model.response_wanted(f_dest(tx_current[pick].head()), int'(f_tag(tx_current[pick].head())))) break;
              tx_current[pick] = null;
              found            = -1;
              foreach (tx_queue[pick][i]) begin
                if (found < 0 && !tx_queue[pick][i].held && tx_queue[pick][i].not_before <= cycle) found = i;
              end
              if (found >= 0) begin
                tx_current[pick] = tx_queue[pick][found];
                tx_queue[pick].delete(found);
              end
            end
          end
          tx_index[pick] = 0;
          if (tx_current[pick] != null) begin
            tx_current[pick].head_cycle = cycle;
            if (pick == 0 && !tx_current[pick].stale) begin
              int target;
              void'(model.router_request(tx_current[pick]));
              // the hub drops packets for an engine that has not been ready since its reset
              target = int'(f_dest(tx_current[pick].head())[2:0]);
              if (!engine_ready_seen[target]) router_mark_lost(router_key(tx_current[pick]));
            end
          end
        end
      end
      if (pick >= 0 && tx_current[pick] != null) begin
        rae_packet p;
        p = tx_current[pick];
        in_valid_q = 1;
        in_flit_q  = p.flit[tx_index[pick]];
        in_credits[pick]--;
        in_flit_total[pick]++;
        tx_last_class = pick;
        tx_index[pick]++;
        if (p.pause_after == tx_index[pick]) p.resume_cycle = cycle + p.pause_cycles;
        if (p.abort_after == tx_index[pick]) begin
          // the router loses the link half way through this packet
          router_up_q = 0;
        end else if (tx_index[pick] == p.flit.size()) begin
          p.tail_cycle = cycle;
          if (pick == 1 && !p.stale) model.response_delivered(f_dest(p.head()), int'(f_tag(p.head())), cycle);
          if (p.stale) begin
            stale_sent++;
            stale_to_ready = engine_ready_seen[int'(f_dest(p.head())[2:0])];
          end
          tx_current[pick] = null;
        end
      end
    end

    // net_router_up low at outage_edge alone
    if (cycle + 1 == outage_edge) router_up_q = 0;
    if (cycle == outage_edge) router_up_q = 1;
  endtask

  // A packet that the router still holds once the cluster is quiet has lost its tail
  task automatic check_router_packets(string what);
    for (int c = 0; c < 2; c++) begin
      if (rx_flits[c].size() > 0) begin
        fail($sformatf("%s: router holds a class %0d %s packet of %0d flits that no tail closes", what, c,
                       op_name(f_op(rx_flits[c][0])), rx_flits[c].size()));
        rx_flits[c].delete();
      end
    end
  endtask

  // Heads for own engines and for another cluster, in both classes, with a credit of
  // each class in every cycle. None may reach an engine, DROP_NET or net_in_credit.
  task automatic flood_edge();
    int       kind;
    int       e;
    bit [7:0] own;
    bit [7:0] foreign;
    bit [7:0] remote;

    kind    = int'(flood_count % 4);
    e       = int'((flood_count / 4) % 8);
    own     = {model.cluster_id, 3'(e)};
    foreign = {model.cluster_id + 5'd1, 3'(e)};
    remote  = {model.cluster_id + 5'd3, 3'(e)};
    case (kind)
      0: in_flit_q = head_flit(0, 1, own, OP_GET, remote, 7'(flood_count % engine_tags), 2'd0, 14'(ROUTER_FIRST << 4), 2'd0, 0);
      1: in_flit_q = head_flit(0, 0, foreign, OP_PUT, remote, 7'(flood_count % engine_tags), 2'd0, 14'(ROUTER_FIRST << 4), 2'd3, 0);
      2: in_flit_q = head_flit(1, 1, own, OP_PUT_ACK, remote, 7'(flood_count % engine_tags), model.generation + 2'd1, 14'h0, 2'd0, 0);
      default: in_flit_q = head_flit(1, 1, foreign, OP_ATOMIC_DATA, remote, 7'(flood_count % engine_tags), 2'd0, 14'h0, 2'd0, 0);
    endcase
    in_valid_q   = 1;
    out_credit_q = 2'b11;
    flood_count++;
    if (!in_core_reset && cycle >= flood_last) flooding = 0;
  endtask

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    if (model != null) begin
      // core reset bookkeeping, with rst_n released after the minimum length
      if (!rst_n && reset_low_edges < CORE_RESET_CYCLES) begin
        if (!in_core_reset) enter_core_reset();
        reset_low_edges++;
        if (reset_low_edges == CORE_RESET_CYCLES) begin
          // release, with an access from every core in the first cycle after it
          rst_n               <= 1'b1;
          in_core_reset       = 0;
          reset_release_cycle = cycle + 1;
          quiet_until         = cycle + 3;
          spine_quiet_until   = cycle + 5;
          flood_last          = cycle + 4;
          ready_not_before    = cycle + 1 + 6 * model.timeout_cycles;
          first_access_after_reset();
        end
      end else if (rst_n) begin
        reset_low_edges = 0;
      end

      for (int e = 0; e < 8; e++) core_edge(e);
      router_edge();
      if (flooding) flood_edge();
    end

    core_cmd_valid <= cmd_valid_q;
    core_cmd_data  <= cmd_data_q;
    core_cpl_ready <= cpl_ready_q;
    core_ls_valid  <= ls_valid_q;
    core_ls_write  <= ls_write_bit_q;
    core_ls_addr   <= ls_addr_q;
    core_ls_wdata  <= ls_wdata_q;
    core_ls_wstrb  <= ls_wstrb_q;
    net_out_credit <= out_credit_q;
    net_in_valid   <= in_valid_q;
    net_in_flit    <= in_flit_q;
    net_router_up  <= router_up_q;
    cycle          <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  // APB and reset inputs move a fixed skew after the apb_pclk edge, away from both clocks' edges
  localparam real APB_SKEW = 1.0;

  int apb_last_waits;

  task automatic apb_access_body(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                                 output bit slverr, input bit immediate);
    int waits;
    if (!immediate) begin
      @(posedge apb_pclk);
      #(APB_SKEW);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge apb_pclk);
    #(APB_SKEW);
    apb_penable = 1'b1;
    waits       = 0;
    do begin
      @(posedge apb_pclk);
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB access to %03h never completed", addr));
        break;
      end
    end while (apb_pready !== 1'b1);
    apb_last_waits = waits;
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    #(APB_SKEW);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] wdata, bit expect_error = 0);
    bit [31:0] rdata;
    bit        slverr;
    apb_access(1, addr, wdata, rdata, slverr);
    if (slverr != expect_error) fail($sformatf("APB write %03h = %h: PSLVERR %0d, expected %0d", addr, wdata, slverr, expect_error));
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] rdata, input bit expect_error = 0);
    bit slverr;
    apb_access(0, addr, 0, rdata, slverr);
    if (slverr != expect_error) fail($sformatf("APB read %03h: PSLVERR %0d, expected %0d", addr, slverr, expect_error));
  endtask

  task automatic apb_check(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    apb_read(addr, value);
    if ((value & mask) != (expected & mask)) fail($sformatf("APB read %03h = %h, expected %h", addr, value, expected));
  endtask

  // --------------------------------------------------------------------------
  // Waiting
  // --------------------------------------------------------------------------

  task automatic clocks(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit cores_idle();
    for (int e = 0; e < engine_total; e++) begin
      if (cmd_queue[e].size() > 0 || cmd_valid_q[e] || ls_write_q[e].size() > 0 || ls_due[e].size() > 0) return 0;
    end
    return 1;
  endfunction

  function automatic bit router_idle();
    if (tx_current[0] != null || tx_current[1] != null) return 0;
    foreach (tx_queue[0][i]) return 0;
    foreach (tx_queue[1][i]) if (!tx_queue[1][i].held) return 0;
    foreach (stim.router_busy[k]) if (!router_maybe_lost.exists(k)) return 0;
    return 1;
  endfunction

  task automatic dump_open();
    for (int e = 0; e < engine_total; e++) begin
      foreach (model.outstanding[e][i]) begin
        rae_command c;
        c = model.outstanding[e][i];
        $display("  open: %s sent %0d tag %0d responded %0d may_error %0d", c.describe(), c.sent, c.tag, c.responded,
                 c.may_error);
      end
      if (cmd_queue[e].size() > 0) $display("  engine %0d has %0d commands not accepted", e, cmd_queue[e].size());
    end
    foreach (stim.router_busy[k]) $display("  router request %04h open (lost allowed %0d)", k, router_maybe_lost.exists(k));
    $display("  router queues %0d %0d", tx_queue[0].size(), tx_queue[1].size());
  endtask

  task automatic wait_quiet_body(int limit, string what);
    int n;
    n = 0;
    while (!(cores_idle() && model.open_count() == 0 && router_idle())) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        // a hung cluster stops the run here instead of timing out every later step
        fail($sformatf("%s: traffic did not drain in %0d cycles", what, limit));
        dump_open();
        finish_bench();
      end
    end
    clocks(4);
  endtask

  // Requests that the link lost are forgotten at the end of a phase
  task automatic forget_lost();
    foreach (router_maybe_lost[k]) begin
      model.drop_expected(k, 1);
      stim.router_busy.delete(k);
    end
    router_maybe_lost.delete();
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic ls_push(int e, bit write, int line, line_t data, bit [15:0] strb = 16'hFFFF);
    ls_write_q[e].push_back(write);
    ls_line_q[e].push_back(10'(line));
    ls_data_q[e].push_back(data);
    ls_strb_q[e].push_back(strb);
  endtask

  task automatic init_stores_body(bit [7:0] mask);
    for (int e = 0; e < engine_total; e++) begin
      if (mask[e]) begin
        for (int r = 0; r < 4; r++) begin
          for (int l = region_first[r]; l <= region_last[r]; l++) ls_push(e, 1, l, rng.line());
        end
        stim.get_next[e] = GET_FIRST;
      end
    end
    wait_quiet_body(4000, "local-store initialisation");
  endtask

  task automatic check_stores_body(bit [7:0] mask);
    for (int e = 0; e < engine_total; e++) begin
      if (mask[e]) begin
        for (int l = 0; l < LINES; l++) begin
          if (model.mem.stable(e, 10'(l))) ls_push(e, 0, l, '0);
        end
        stim.get_next[e] = GET_FIRST;
      end
    end
    wait_quiet_body(4000, "local-store check");
  endtask




  task automatic push_command(rae_command c);
    cmd_queue[c.engine].push_back(c);
  endtask

  task automatic push_fences(int e, int counters);
    for (int k = 0; k < counters; k++) push_command(stim.fence(e, k));
  endtask



  task automatic router_send(rae_packet p, longint delay = 0, bit exact = 0);
    p.not_before = cycle + delay;
    p.exact      = exact;
    tx_queue[0].push_back(p);
  endtask

  // Random mixed traffic on the engines of mask, ending with fences on every counter
  task automatic traffic_body(bit [7:0] mask, int commands, int router_requests, int ls_ops, int remote_percent,
                              int hot_blocks);
    for (int e = 0; e < engine_total; e++) begin
      if (mask[e]) begin
        for (int n = 0; n < commands; n++) push_command(stim.make_command(e, remote_percent, 8, COUNTERS, hot_blocks));
        push_fences(e, COUNTERS);
        for (int n = 0; n < ls_ops; n++) begin
          int pick;
          pick = rng.range(0, 99);
          if (pick < 30) begin
            ls_push(e, 0, rng.range(0, SOURCE_LAST), '0);
          end else if (pick < 65) begin
            bit [15:0] strb;
            strb = rng.chance(50) ? 16'hFFFF : 16'(rng.next64());
            ls_push(e, 1, rng.range(PRIVATE_FIRST, PRIVATE_LAST), rng.line(), strb);
          end else if (pick < 90) begin
            ls_push(e, 0, rng.range(PRIVATE_FIRST, PRIVATE_LAST), '0);
          end else begin
            ls_push(e, 0, rng.range(0, LINES - 1), '0);
          end
        end
      end
    end
    for (int n = 0; n < router_requests; n++) begin
      router_send(stim.random_router_request(stim.pick_engine(mask)), rng.range(0, commands * 6));
    end
  endtask

  // --------------------------------------------------------------------------
  // Service process
  // --------------------------------------------------------------------------

  // The longer stimulus steps run in this one process, so that each of their many call
  // sites compiles to a short request instead of a copy of the step.
  localparam int SVC_APB     = 1;
  localparam int SVC_QUIET   = 2;
  localparam int SVC_INIT    = 3;
  localparam int SVC_CHECK   = 4;
  localparam int SVC_TRAFFIC = 5;
  localparam int SVC_READY   = 6;

  int        svc_op;
  int        svc_arg [6];
  string     svc_text;
  bit        svc_pending;
  bit [31:0] svc_rdata;
  bit        svc_slverr;

  task automatic service(int op, int a0 = 0, int a1 = 0, int a2 = 0, int a3 = 0, int a4 = 0, int a5 = 0,
                         string text = "");
    svc_op      = op;
    svc_arg[0]  = a0;
    svc_arg[1]  = a1;
    svc_arg[2]  = a2;
    svc_arg[3]  = a3;
    svc_arg[4]  = a4;
    svc_arg[5]  = a5;
    svc_text    = text;
    svc_pending = 1;
    wait (!svc_pending);
  endtask

  initial begin
    svc_pending = 0;
    forever begin
      wait (svc_pending);
      case (svc_op)
        SVC_APB:     apb_access_body(bit'(svc_arg[0]), 12'(svc_arg[1]), 32'(svc_arg[2]), svc_rdata, svc_slverr,
                                     bit'(svc_arg[3]));
        SVC_QUIET:   wait_quiet_body(svc_arg[0], svc_text);
        SVC_INIT:    init_stores_body(8'(svc_arg[0]));
        SVC_CHECK:   check_stores_body(8'(svc_arg[0]));
        SVC_TRAFFIC: traffic_body(8'(svc_arg[0]), svc_arg[1], svc_arg[2], svc_arg[3], svc_arg[4], svc_arg[5]);
        SVC_READY:   wait_engines_ready_body(8'(svc_arg[0]), svc_arg[1]);
        default:     ;
      endcase
      svc_pending = 0;
    end
  end

  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit slverr,
                            input bit immediate = 0);
    service(SVC_APB, int'(write), int'(addr), int'(wdata), int'(immediate));
    rdata  = svc_rdata;
    slverr = svc_slverr;
  endtask

  task automatic wait_quiet(int limit, string what);
    service(SVC_QUIET, limit, 0, 0, 0, 0, 0, what);
  endtask

  task automatic init_stores(bit [7:0] mask);
    service(SVC_INIT, int'(mask));
  endtask

  task automatic check_stores(bit [7:0] mask);
    service(SVC_CHECK, int'(mask));
  endtask

  task automatic traffic(bit [7:0] mask, int commands, int router_requests, int ls_ops, int remote_percent,
                         int hot_blocks);
    service(SVC_TRAFFIC, int'(mask), commands, router_requests, ls_ops, remote_percent, hot_blocks);
  endtask

  task automatic wait_engines_ready(bit [7:0] mask, int limit);
    service(SVC_READY, int'(mask), limit);
  endtask

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  task automatic read_generation();
    bit [31:0] status;
    apb_read(REG_STATUS, status);
    model.generation       = status[5:4];
    model.generation_known = 1;
  endtask

  task automatic wait_cluster_up(int limit);
    int n;
    n = 0;
    while (!(net_cluster_up === 1'b1 && link_up)) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        fail($sformatf("cluster link not up after %0d cycles", limit));
        break;
      end
    end
  endtask

  task automatic wait_engines_ready_body(bit [7:0] mask, int limit);
    int n;
    bit all;
    n = 0;
    do begin
      all = 1;
      for (int e = 0; e < engine_total; e++) if (mask[e] && !engine_ready_seen[e]) all = 0;
      if (!all) begin
        // a fence makes command ready visible and completes at once
        for (int e = 0; e < engine_total; e++) begin
          if (mask[e] && !engine_ready_seen[e] && cmd_queue[e].size() == 0) push_fences(e, 1);
        end
        @(posedge clk);
        n++;
      end
      if (n > limit) begin
        fail($sformatf("engines %02h not ready after %0d cycles", mask, limit));
        break;
      end
    end while (!all);
  endtask

  task automatic configure(bit [4:0] cluster, bit [7:0] mask, int timeout);
    apb_write(REG_ENGINE_ENABLE, 0);
    apb_write(REG_CLUSTER_ID, {27'h0, cluster});
    apb_write(REG_TIMEOUT, timeout);
    apb_write(REG_ENGINE_ENABLE, {24'h0, mask});
    model.cluster_id     = cluster;
    model.timeout_cycles = (timeout < 16) ? 16 : timeout;
    stim.enabled_mask         = mask;
    clocks(200);
    wait_cluster_up(2000);
    read_generation();
    wait_engines_ready(mask, 4000);
    wait_quiet(2000, "configuration");
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // rst_n is released by the per-cycle process after exactly the minimum length
  task automatic core_reset(bit asynchronous);
    @(posedge clk);
    #(period_ns * (asynchronous ? 0.37 : 0.1));
    rst_n = 1'b0;
    // the first flit of a flood meets the edge right after the fall
    if (reset_flood) begin
      flood_last = 64'h7FFF_FFFF_FFFF_FFFF;
      flooding   = 1;
      flood_edge();
      net_in_valid   <= in_valid_q;
      net_in_flit    <= in_flit_q;
      net_out_credit <= out_credit_q;
    end
    @(posedge clk);
    while (!rst_n) @(posedge clk);
  endtask

  task automatic apb_reset(bit first_write, bit [11:0] addr = 0, bit [31:0] value = 0);
    bit [31:0] rdata;
    bit        slverr;
    apb_presetn = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    #(APB_SKEW);
    apb_presetn = 1'b1;
    if (first_write) begin
      // access in the first cycle after the reset
      apb_access(1, addr, value, rdata, slverr, 1);
      if (slverr) fail($sformatf("first APB write after reset to %03h refused", addr));
    end else begin
      apb_access(0, REG_ID, 0, rdata, slverr, 1);
      if (slverr || rdata != ID_VALUE) fail($sformatf("first APB read after reset: %h PSLVERR %0d", rdata, slverr));
    end
    // the block is still in reset at the first access-phase edge, so pready must be low there
    if (apb_last_waits < 2) fail("APB transfer completed while the APB block was in reset");
  endtask

  // After a core reset the link comes up, the generation is read and the engines become ready
  task automatic recover_after_core_reset(bit [7:0] mask, int limit);
    wait_cluster_up(limit);
    read_generation();
    wait_engines_ready(mask, limit);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  `include "rae_tb_tests.svh"

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  longint watchdog_cycles;

  initial begin
    model = new();
    engine_total    = 8;
    region_first[0] = 0;
    region_last[0]  = SOURCE_LAST;
    region_first[1] = PRIVATE_FIRST;
    region_last[1]  = PRIVATE_LAST;
    region_first[2] = LOOP_FIRST;
    region_last[2]  = LOOP_FIRST + 8 * LOOP_LINES - 1;
    region_first[3] = ROUTER_FIRST;
    region_last[3]  = ROUTER_LAST;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("turnaround=%d", turnaround)) turnaround = 1;
    // the engine's TABLE_DEPTH, which the bench cannot read from dut
    if (!$value$plusargs("table_depth=%d", engine_tags)) engine_tags = 48;
    rng  = new(longint'(seed) * 1000 + longint'(test_name.len()));
    stim = new(model, rng);
    model.table_depth = engine_tags;

    // reset values of the bench
    checks_on                = 0;
    ignore_until             = 0;
    quiet_from               = 64'h7FFF_FFFF_FFFF_FFFF;
    quiet_until              = 0;
    ready_not_before         = 0;
    in_core_reset            = 0;
    reset_low_edges          = 0;
    check_hold               = 0;
    check_served_after_ready = 0;
    closed_mask              = '0;
    cmd_valid_q              = '0;
    cmd_data_q               = '0;
    cmd_probe                = '0;
    cmd_gap_percent          = 10;
    cpl_ready_q              = '1;
    cpl_ready_percent        = 100;
    cpl_stall_seen           = '0;
    ls_valid_q               = '0;
    ls_write_bit_q           = '0;
    ls_addr_q                = '0;
    ls_wdata_q               = '0;
    ls_wstrb_q               = '0;
    ls_gap_percent           = 20;
    ls_wait_limit            = 8;
    ls_streak_check          = 0;
    ls_wait_worst            = 0;
    pause_responses          = 0;
    response_spacing         = 0;
    router_active            = 0;
    router_up_q              = 0;
    link_up                  = 0;
    link_down_cycle          = 0;
    outage_edge              = -1;
    router_depth             = 8;
    stall_percent            = 0;
    stall_left               = 0;
    out_credit_q             = '0;
    in_valid_q               = 0;
    in_flit_q                = '0;
    tx_last_class            = 0;
    response_delay_max       = 12;
    hold_responses           = 0;
    drop_responses           = 0;
    drop_tag_parity          = -1;
    error_status_percent     = 0;
    keep_responses_on_drop   = 0;
    stale_sent               = 0;
    port_trace_on            = 0;
    atomic_engine            = -1;
    r3_check                 = 0;
    spine_hold_cycles        = 0;
    reset_flood              = 0;
    trace_reads              = 0;
    flooding                 = 0;
    flood_last               = 0;
    flood_count              = 0;
    spine_quiet_until        = 0;
    for (int e = 0; e < engine_total; e++) begin
      cmd_beat[e]           = 0;
      ls_wait[e]            = 0;
      ls_run[e]             = 0;
      engine_ready_seen[e]  = 0;
      put_span[e]           = 0;
      engine_hold_cycles[e] = 0;
    end
    for (int c = 0; c < 2; c++) begin
      out_credits_held[c] = 0;
      out_occupancy[c]    = 0;
      out_initial[c]      = 0;
      out_credit_quota[c] = -1;
      out_quota_edge[c]   = -1;
      out_quota_next[c]   = -1;
      in_credits[c]       = 0;
      in_credit_total[c]  = 0;
      in_flit_total[c]    = 0;
      tx_current[c]       = null;
      tx_index[c]         = 0;
    end

    // inputs at power-up
    scan_en        = 1'b0;
    scan_in        = '0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = '0;
    apb_pwdata     = '0;
    core_cmd_valid = '0;
    core_cmd_data  = '0;
    core_cpl_ready = '1;
    core_ls_valid  = '0;
    core_ls_write  = '0;
    core_ls_addr   = '0;
    core_ls_wdata  = '0;
    core_ls_wstrb  = '0;
    net_out_credit = '0;
    net_in_valid   = 1'b0;
    net_in_flit    = '0;
    net_router_up  = 1'b0;

    // both resets from power-up, each at its minimum length
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    checks_on   = 1;
    // the timeout run keeps engine 7 disabled from power-up
    if (test_name == "timeout") stim.enabled_mask = 8'h7F;
    // the whole-table cases of the timeout run grow with the table
    watchdog_cycles = 400000 * longint'(engine_tags) / 48;
    // a short tick period from the first APB access keeps the quiet period after reset short
    if (test_name != "registers") model.timeout_cycles = 16;
    if (test_name == "registers") begin
      apb_reset(0);
    end else begin
      apb_reset(1, REG_TIMEOUT, 16);
      model.timeout_cycles = 16;
    end
    while (!rst_n) @(posedge clk);
    router_active = 1;
    router_up_q   = 1;

    $display("test %s seed %0d turnaround %0d", test_name, seed, turnaround);
    case (test_name)
      "workload":        test_workload();
      "traffic":         test_traffic();
      "atomics":         test_atomics();
      "backpressure":    test_backpressure();
      "put_during_gets": test_put_during_gets();
      "registers":       test_registers();
      "timeout":         test_timeout();
      "link_drop":       test_link_drop();
      "reset_core":      test_reset_core();
      "reset_apb":       test_reset_apb();
      "reset_both":      test_reset_both();
      "reset_offsets":   test_reset_offsets();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet(20000, "end of test");
    if (model.open_count() != 0) fail("commands still open at the end");
    check_router_packets("end of test");
    $display("cycles %0d, worst local-store wait %0d", cycle, ls_wait_worst);
    finish_bench();
  end

  // watchdog
  initial begin
    #1;
    while (cycle < watchdog_cycles || watchdog_cycles == 0) #(period_ns * 1000.0);
    $display("ERROR: watchdog at cycle %0d", cycle);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
