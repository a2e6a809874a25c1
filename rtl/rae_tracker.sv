// ----------------------------------------------------------------------------
// rae_tracker.sv
// Outstanding requests, counters, responses, completions
// ----------------------------------------------------------------------------

module rae_tracker
  import rae_pkg::*;
#(
  parameter int TABLE_DEPTH = 64
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [GEN_W-1:0]       cfg_generation,
  input  logic                   timeout_tick,
  output logic                   cfg_stale_drop,

  // Command queue head
  input  logic                   cmd_valid,
  input  logic [CMD_ENTRY_W-1:0] cmd_entry,
  output logic                   cmd_pop,

  // Request issue to the packetizer
  input  logic                   request_busy,
  input  logic                   request_sent,
  output logic                   issue_valid,
  output logic [3:0]             issue_op,
  output logic [TILE_W-1:0]      issue_dest,
  output logic [TAG_W-1:0]       issue_tag,
  output logic [RADDR_W-1:0]     issue_raddr,
  output logic [1:0]             issue_lines,
  output logic [LS_ADDR_W-1:0]   issue_laddr,
  output logic [63:0]            issue_operand,
  output logic [63:0]            issue_compare,

  // Inbound responses
  input  logic                   rsp_valid,
  input  logic [FLIT_W-1:0]      rsp_flit,
  output logic                   rsp_pop,
  input  logic [LINK_LEVEL_W-1:0] rsp_level,

  // Returning get data to the local store
  output logic                   write_req,
  output logic [LS_ADDR_W-1:0]   write_line,
  output logic [LINE_W-1:0]      write_data,
  input  logic                   write_gnt,

  // Completions to the core
  output logic                   core_cpl_valid,
  input  logic                   core_cpl_ready,
  output logic [CPL_W-1:0]       core_cpl_data
);

  localparam int CPL_DEPTH = 4;
  localparam int CPL_CNT_W = 3;
  localparam int COUNT_W   = 7;
  localparam int ROWS_W    = 6;
  localparam logic [CPL_CNT_W-1:0] CPL_FULL = CPL_CNT_W'(CPL_DEPTH);

  // Table entry layout
  localparam int E_OP_LO      = 0;
  localparam int E_COUNTER_LO = 4;
  localparam int E_ID_LO      = 8;
  localparam int E_LADDR_LO   = 16;
  localparam int E_LINES_LO   = 26;
  localparam int E_DEST_LO    = 28;
  localparam int E_USED       = 36;

  function automatic logic is_atomic(input logic [3:0] op);
    return (op == OP_FAA) || (op == OP_SWAP) || (op == OP_CAS);
  endfunction

  // --------------------------------------------------------------------------
  // Issue slot
  // --------------------------------------------------------------------------

  logic                   slot_valid_q;
  logic                   slot_compared_q;
  logic [CMD_ENTRY_W-1:0] slot_q;
  logic [3:0]             slot_op;
  logic [3:0]             slot_counter;
  logic [7:0]             slot_id;
  logic                   slot_is_fence;
  logic                   slot_is_request;
  logic                   slot_is_atomic;
  logic                   match_hit;
  logic                   alloc_valid_q;
  logic [TAG_W-1:0]       alloc_tag_q;
  logic                   slot_held_q;
  logic [TAG_W-1:0]       slot_tag_q;
  logic                   slot_live;
  logic                   slot_gone;
  logic                   alloc_go;
  logic                   send_ready;
  logic                   cpl_space;
  logic                   cpl_space_two;
  logic                   counter_zero;
  logic                   request_go;
  logic                   fence_go;
  logic                   drop_go;
  logic                   slot_done;
  logic                   slot_load;
  logic                   sink_push;
  logic                   scan_push;

  assign slot_op         = slot_q[C_OP_LO +: 4];
  assign slot_counter    = slot_q[C_COUNTER_LO +: 4];
  assign slot_id         = slot_q[C_ID_LO +: 8];
  assign slot_is_fence   = slot_op == OP_FENCE;
  assign slot_is_request = slot_op <= OP_CAS;
  assign slot_is_atomic  = is_atomic(slot_op);

  // A request takes its entry, counter and age once compared, and is sent when
  // no older entry matches its block. A held request whose entry ends first
  // leaves the slot unsent. It is not sent on a tick or while the sink holds
  // its tag, the two cycles in which its entry can end.
  assign alloc_go   = slot_valid_q && slot_compared_q && slot_is_request && !slot_held_q && alloc_valid_q
                      && (!slot_is_atomic || cpl_space_two);
  assign send_ready = !match_hit && !request_busy;
  assign request_go = (alloc_go && send_ready) || (slot_live && send_ready);
  assign fence_go   = slot_valid_q && slot_is_fence && counter_zero && cpl_space && !sink_push && !scan_push;
  assign drop_go    = slot_valid_q && !slot_is_fence && !slot_is_request;
  assign slot_done  = request_go || fence_go || drop_go || slot_gone;
  assign slot_load  = cmd_valid && (!slot_valid_q || slot_done);
  assign cmd_pop    = slot_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q    <= 1'b0;
      slot_compared_q <= 1'b0;
    end else begin
      if (slot_load) begin
        slot_valid_q <= 1'b1;
      end else if (slot_done) begin
        slot_valid_q <= 1'b0;
      end
      slot_compared_q <= slot_valid_q && !slot_load;
    end
  end

  // Held request
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_held_q <= 1'b0;
    end else if (request_go || slot_gone) begin
      slot_held_q <= 1'b0;
    end else if (alloc_go) begin
      slot_held_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_go) begin
      slot_tag_q <= alloc_tag_q;
    end
  end

  // Issued request whose head has not yet left link_out. Its entry does not
  // age until the head leaves, and starts its age again then, so that every
  // entry ends in error two to three tick periods after its request left the
  // engine. The packetizer takes one request at a time.
  logic             unsent_q;
  logic [TAG_W-1:0] unsent_tag_q;
  logic             sent_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      unsent_q <= 1'b0;
      sent_q   <= 1'b0;
    end else begin
      sent_q <= request_sent;
      if (request_go) begin
        unsent_q <= 1'b1;
      end else if (sent_q) begin
        unsent_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_go) begin
      unsent_tag_q <= issue_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_q <= cmd_entry;
    end
  end

  assign issue_valid   = request_go;
  assign issue_op      = slot_op;
  assign issue_dest    = slot_q[C_DEST_LO +: TILE_W];
  assign issue_tag     = slot_held_q ? slot_tag_q : alloc_tag_q;
  assign issue_raddr   = slot_q[C_RADDR_LO +: RADDR_W];
  assign issue_lines   = slot_q[C_LEN_LO +: 2];
  assign issue_laddr   = slot_q[C_LADDR_LO +: LS_ADDR_W];
  assign issue_operand = slot_q[Q_OPERAND_LO +: 64];
  assign issue_compare = slot_q[Q_COMPARE_LO +: 64];

  // --------------------------------------------------------------------------
  // Entry state, ages and the free list
  // --------------------------------------------------------------------------

  logic [TABLE_DEPTH-1:0] entry_valid_q;
  logic [TABLE_DEPTH-1:0] entry_error_q;
  logic [TABLE_DEPTH-1:0] entry_quarantine_q;
  logic [1:0]             entry_age_q [TABLE_DEPTH];
  logic [TABLE_DEPTH-1:0] due;
  logic [TABLE_DEPTH-1:0] expire;
  logic [TABLE_DEPTH-1:0] clear_mask;
  logic [TABLE_DEPTH-1:0] free_entries;
  logic [TABLE_DEPTH-1:0] alloc_candidates;
  logic                   alloc_found;
  logic [TAG_W-1:0]       alloc_next;

  logic                   sink_busy;
  logic                   sink_closing;
  logic [TABLE_DEPTH-1:0] ripe;
  logic                   drain_load;
  logic                   drained;
  logic [LINK_LEVEL_W-1:0] drain_q;
  logic                   sink_gone_q;
  logic                   sink_retire;
  logic                   sink_fail;
  logic [TAG_W-1:0]       sink_tag_q;
  logic                   scan_done;
  logic [TAG_W-1:0]       scan_tag_q;

  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : g_state
    logic allocate;
    logic held;
    logic retire;
    logic fail;
    logic reported;
    logic release_tag;
    logic age_up;
    logic waiting;
    logic restart;

    assign allocate    = alloc_go && (alloc_tag_q == TAG_W'(i));
    assign waiting     = unsent_q && (unsent_tag_q == TAG_W'(i));
    assign restart     = waiting && sent_q;
    assign held        = sink_closing && (sink_tag_q == TAG_W'(i));
    assign retire      = sink_retire && (sink_tag_q == TAG_W'(i));
    assign fail        = sink_fail && (sink_tag_q == TAG_W'(i));
    assign reported    = scan_done && (scan_tag_q == TAG_W'(i));
    assign due[i]      = timeout_tick && entry_valid_q[i] && !waiting && (entry_age_q[i] == 2'd2);
    assign expire[i]   = due[i] && !held;
    // A quarantined tag counts its age 0 to 1 at the next tick and 1 to 2 when
    // the drain count takes the inbound FIFO's response flits; it is released
    // at age 2 once those flits are taken
    assign ripe[i]     = entry_quarantine_q[i] && (entry_age_q[i] == 2'd1);
    assign release_tag = entry_quarantine_q[i] && (entry_age_q[i] == 2'd2) && drained && !entry_error_q[i];
    assign age_up      = (timeout_tick && entry_valid_q[i] && !held && !waiting && (entry_age_q[i] != 2'd3))
                         || (timeout_tick && entry_quarantine_q[i] && (entry_age_q[i] == 2'd0))
                         || (drain_load && ripe[i]);

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid_q[i]      <= 1'b0;
        entry_error_q[i]      <= 1'b0;
        entry_quarantine_q[i] <= 1'b0;
        entry_age_q[i]        <= 2'd0;
      end else begin
        entry_valid_q[i]      <= allocate || (entry_valid_q[i] && !retire && !fail && !expire[i]);
        entry_error_q[i]      <= fail || expire[i] || (entry_error_q[i] && !reported);
        entry_quarantine_q[i] <= expire[i] || (entry_quarantine_q[i] && !release_tag);
        if (allocate || restart || expire[i]) begin
          entry_age_q[i] <= 2'd0;
        end else if (age_up) begin
          entry_age_q[i] <= entry_age_q[i] + 2'd1;
        end
      end
    end

    assign clear_mask[i] = retire || fail || expire[i];
  end

  // Response flits that were in the inbound FIFO, or entering it, when the drain
  // count was loaded and are not yet taken. It is loaded only when empty, so
  // every load ends after at most LINK_FIFO_DEPTH pops.
  assign drained    = (drain_q == '0);
  assign drain_load = drained && |ripe;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_q <= '0;
    end else if (drain_load) begin
      drain_q <= rsp_level - LINK_LEVEL_W'(rsp_pop);
    end else if (rsp_pop && !drained) begin
      drain_q <= drain_q - 1'b1;
    end
  end

  // The next tag is found while the current one waits, so issue only selects it
  assign free_entries     = ~(entry_valid_q | entry_error_q | entry_quarantine_q);
  assign alloc_candidates = free_entries & ~(alloc_valid_q ? (TABLE_DEPTH'(1) << alloc_tag_q) : '0);

  rae_first_set #(
    .WIDTH   (TABLE_DEPTH),
    .INDEX_W (TAG_W)
  ) u_alloc (
    .bits  (alloc_candidates),
    .found (alloc_found),
    .index (alloc_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid_q <= 1'b0;
      alloc_tag_q   <= '0;
    end else if (alloc_go || !alloc_valid_q) begin
      alloc_valid_q <= alloc_found;
      alloc_tag_q   <= alloc_next;
    end
  end

  // --------------------------------------------------------------------------
  // Match array
  // --------------------------------------------------------------------------

  rae_match_array #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_match (
    .clk        (clk),
    .rst        (rst),
    .key_load   (slot_load),
    .key_tile   (cmd_entry[C_DEST_LO +: TILE_W]),
    .key_block  (cmd_entry[C_RADDR_LO + 6 +: 8]),
    .set_entry  (request_go),
    .set_index  (issue_tag),
    .clear_mask (clear_mask),
    .hit_any    (match_hit)
  );

  // --------------------------------------------------------------------------
  // Entry table, entry i in table i % 2 at row i / 2
  // --------------------------------------------------------------------------

  logic [63:0]       table_wdata;
  logic [1:0]        table_write;
  logic [1:0]        table_read;
  logic [ROWS_W-1:0] table_raddr [2];
  // Table bits above the entry are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]       table_rdata [2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic              sink_read;
  logic [TAG_W-1:0]  sink_read_tag;
  logic              scan_read;

  always_comb begin
    table_wdata                            = '0;
    table_wdata[E_OP_LO +: 4]              = slot_op;
    table_wdata[E_COUNTER_LO +: 4]         = slot_counter;
    table_wdata[E_ID_LO +: 8]              = slot_id;
    table_wdata[E_LADDR_LO +: LS_ADDR_W]   = slot_q[C_LADDR_LO +: LS_ADDR_W];
    table_wdata[E_LINES_LO +: 2]           = slot_q[C_LEN_LO +: 2];
    table_wdata[E_DEST_LO +: TILE_W]       = slot_q[C_DEST_LO +: TILE_W];
  end

  for (genvar t = 0; t < 2; t++) begin : g_table
    logic sink_here;
    logic scan_here;

    assign sink_here      = sink_read && (sink_read_tag[0] == t[0]);
    assign scan_here      = scan_read && (scan_tag_q[0] == t[0]);
    assign table_write[t] = alloc_go && (alloc_tag_q[0] == t[0]);
    assign table_read[t]  = sink_here || scan_here;
    assign table_raddr[t] = sink_here ? sink_read_tag[ROWS_W:1] : scan_tag_q[ROWS_W:1];
  end

  rae_sram_64x64 u_table0 (
    .clk   (clk),
    .read  (table_read[0]),
    .raddr (table_raddr[0]),
    .rdata (table_rdata[0]),
    .write (table_write[0]),
    .waddr (alloc_tag_q[ROWS_W:1]),
    .wdata (table_wdata)
  );

  rae_sram_64x64 u_table1 (
    .clk   (clk),
    .read  (table_read[1]),
    .raddr (table_raddr[1]),
    .rdata (table_rdata[1]),
    .write (table_write[1]),
    .waddr (alloc_tag_q[ROWS_W:1]),
    .wdata (table_wdata)
  );

  // --------------------------------------------------------------------------
  // Completion counters
  // --------------------------------------------------------------------------

  logic [COUNT_W-1:0] counter_q [COUNTERS];
  logic [3:0]         sink_counter;
  logic [3:0]         scan_counter;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic increment;
    logic decrement_sink;
    logic decrement_scan;

    assign increment      = alloc_go && (slot_counter == 4'(c));
    assign decrement_sink = sink_retire && (sink_counter == 4'(c));
    assign decrement_scan = scan_done && (scan_counter == 4'(c));

    always_ff @(posedge clk) begin
      if (rst) begin
        counter_q[c] <= '0;
      end else begin
        counter_q[c] <= counter_q[c] + COUNT_W'(increment) - COUNT_W'(decrement_sink)
                        - COUNT_W'(decrement_scan);
      end
    end
  end

  assign counter_zero = (counter_q[slot_counter] == '0);

  // --------------------------------------------------------------------------
  // Response sink
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SINK_IDLE,
    SINK_LOOKUP,
    SINK_DECIDE,
    SINK_VALUE,
    SINK_DATA,
    SINK_FINISH,
    SINK_DROP
  } sink_state_t;

  sink_state_t      sink_state_q;
  logic [3:0]       sink_op_q;
  logic             sink_status_q;
  logic             sink_tail_q;
  logic [TILE_W-1:0] sink_source_q;
  logic [E_USED-1:0] sink_entry_q;
  logic [1:0]       sink_line_q;
  logic             sink_half_q;
  logic [63:0]      sink_low_q;
  logic             write_req_q;
  logic [LS_ADDR_W-1:0] write_line_q;
  logic [LINE_W-1:0]    write_data_q;
  logic             stale_now;

  logic             head;
  logic             tail;
  logic             error;
  logic [3:0]       head_op;
  logic [GEN_W-1:0] head_gen;
  logic             tag_live;
  logic             known_op;
  logic             stale;
  logic [3:0]       entry_op;
  logic             expected;
  logic             write_free;
  logic             sink_release;
  logic [127:0]     valid_wide;
  logic [127:0]     due_wide;

  assign head          = rsp_flit[F_HEAD];
  assign tail          = rsp_flit[F_TAIL];
  assign error         = rsp_flit[F_ERROR];
  assign head_op       = rsp_flit[H_OP_LO +: 4];
  assign head_gen      = rsp_flit[H_GEN_LO +: GEN_W];
  assign sink_read_tag = rsp_flit[H_TAG_LO +: TAG_W];
  assign valid_wide    = 128'(entry_valid_q);
  assign due_wide      = 128'(due);
  assign tag_live      = valid_wide[sink_read_tag];
  assign known_op      = (head_op == OP_PUT_ACK) || (head_op == OP_GET_DATA) || (head_op == OP_ATOMIC_DATA);
  assign stale         = (head_gen != cfg_generation) || !tag_live || !known_op;

  assign slot_live = slot_held_q && valid_wide[slot_tag_q] && !timeout_tick
                     && !(sink_busy && (sink_tag_q == slot_tag_q));
  assign slot_gone = slot_held_q && !valid_wide[slot_tag_q];

  // Heads wait out a timeout tick, so the entry is live when the sink takes it
  assign sink_read  = (sink_state_q == SINK_IDLE) && rsp_valid && !timeout_tick && head && !stale;
  assign sink_busy  = sink_state_q != SINK_IDLE;

  // A tick holds off for an entry that the sink is about to end. A one-flit
  // response taken before the tick is still under lookup then.
  assign sink_closing = sink_retire || sink_fail || ((sink_state_q == SINK_LOOKUP) && sink_tail_q);
  assign write_free = !write_req_q || write_gnt;

  assign entry_op     = sink_entry_q[E_OP_LO +: 4];
  assign sink_counter = sink_entry_q[E_COUNTER_LO +: 4];
  // A response must come back from the tile that the request went to
  assign expected     = (sink_source_q == sink_entry_q[E_DEST_LO +: TILE_W]) && (
                        ((entry_op == OP_PUT) && (sink_op_q == OP_PUT_ACK))
                        || ((entry_op == OP_GET) && (sink_op_q == OP_GET_DATA) && !sink_tail_q)
                        || (is_atomic(entry_op) && (sink_op_q == OP_ATOMIC_DATA) && !sink_tail_q));

  always_comb begin
    rsp_pop      = 1'b0;
    sink_retire  = 1'b0;
    sink_fail    = 1'b0;
    sink_push    = 1'b0;
    sink_release = 1'b0;
    stale_now    = 1'b0;
    case (sink_state_q)
      SINK_IDLE: begin
        if (rsp_valid && !timeout_tick) begin
          rsp_pop = 1'b1;
          stale_now = head && stale;
        end
      end
      SINK_DECIDE: begin
        if (!sink_gone_q) begin
          if (sink_status_q || !expected) begin
            sink_fail = 1'b1;
          end else if (sink_op_q == OP_PUT_ACK) begin
            sink_retire = 1'b1;
          end
        end
      end
      SINK_VALUE: begin
        if (rsp_valid) begin
          rsp_pop = 1'b1;
          if (!error && !sink_gone_q) begin
            sink_push    = 1'b1;
            sink_retire  = 1'b1;
            sink_release = 1'b1;
          end
        end
      end
      SINK_DATA: begin
        if (rsp_valid && (error || sink_gone_q || !sink_half_q || write_free)) begin
          rsp_pop = 1'b1;
        end
      end
      SINK_FINISH: begin
        sink_retire = write_free && !sink_gone_q;
      end
      SINK_DROP: begin
        rsp_pop = rsp_valid;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sink_state_q <= SINK_IDLE;
    end else begin
      case (sink_state_q)
        SINK_IDLE: begin
          if (rsp_valid && !timeout_tick && head) begin
            if (!stale) begin
              sink_state_q <= SINK_LOOKUP;
            end else if (!tail) begin
              sink_state_q <= SINK_DROP;
            end
          end
        end
        SINK_LOOKUP: begin
          sink_state_q <= SINK_DECIDE;
        end
        SINK_DECIDE: begin
          if (sink_gone_q || sink_status_q || !expected || (sink_op_q == OP_PUT_ACK)) begin
            sink_state_q <= sink_tail_q ? SINK_IDLE : SINK_DROP;
          end else if (sink_op_q == OP_ATOMIC_DATA) begin
            sink_state_q <= SINK_VALUE;
          end else begin
            sink_state_q <= SINK_DATA;
          end
        end
        SINK_VALUE: begin
          if (rsp_valid) begin
            sink_state_q <= (error || tail) ? SINK_IDLE : SINK_DROP;
          end
        end
        SINK_DATA: begin
          if (rsp_valid) begin
            if (error) begin
              sink_state_q <= SINK_IDLE;
            end else if (sink_gone_q) begin
              sink_state_q <= tail ? SINK_IDLE : SINK_DROP;
            end else if (sink_half_q && write_free
                         && (sink_line_q == sink_entry_q[E_LINES_LO +: 2])) begin
              sink_state_q <= SINK_FINISH;
            end
          end
        end
        SINK_FINISH: begin
          if (write_free) begin
            sink_state_q <= SINK_IDLE;
          end
        end
        SINK_DROP: begin
          if (rsp_valid && tail) begin
            sink_state_q <= SINK_IDLE;
          end
        end
        default: begin
          sink_state_q <= SINK_IDLE;
        end
      endcase
    end
  end

  // An entry that times out under the sink loses the rest of its response.
  // A retire or fail in the tick's cycle is left out of the flag, which the
  // sink no longer reads after it, to keep the local-store grant off its path.
  always_ff @(posedge clk) begin
    if (rst) begin
      sink_gone_q <= 1'b0;
    end else if (sink_read) begin
      sink_gone_q <= 1'b0;
    end else if (sink_busy && due_wide[sink_tag_q] && !((sink_state_q == SINK_LOOKUP) && sink_tail_q)) begin
      sink_gone_q <= 1'b1;
    end
  end

  // Sink data path
  always_ff @(posedge clk) begin
    if (sink_read) begin
      sink_tag_q    <= sink_read_tag;
      sink_op_q     <= head_op;
      sink_status_q <= rsp_flit[H_STATUS];
      sink_tail_q   <= tail;
      sink_source_q <= rsp_flit[H_SRC_LO +: TILE_W];
    end
    if (sink_state_q == SINK_LOOKUP) begin
      sink_entry_q <= table_rdata[sink_tag_q[0]][E_USED-1:0];
    end
    if (sink_state_q == SINK_DECIDE) begin
      sink_line_q <= 2'd0;
      sink_half_q <= 1'b0;
    end
    if (sink_state_q == SINK_DATA && rsp_valid && !error && !sink_gone_q) begin
      if (!sink_half_q) begin
        sink_low_q  <= rsp_flit[63:0];
        sink_half_q <= 1'b1;
      end else if (write_free) begin
        sink_half_q <= 1'b0;
        sink_line_q <= sink_line_q + 2'd1;
      end
    end
  end

  // Get data write request
  always_ff @(posedge clk) begin
    if (rst) begin
      write_req_q <= 1'b0;
    end else if (sink_state_q == SINK_DATA && rsp_valid && !error && !sink_gone_q && sink_half_q
                 && write_free) begin
      write_req_q <= 1'b1;
    end else if (write_gnt) begin
      write_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sink_state_q == SINK_DATA && sink_half_q && write_free) begin
      write_line_q <= sink_entry_q[E_LADDR_LO +: LS_ADDR_W] + LS_ADDR_W'(sink_line_q);
      write_data_q <= {rsp_flit[63:0], sink_low_q};
    end
  end

  assign write_req  = write_req_q;
  assign write_line = write_line_q;
  assign write_data = write_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_stale_drop <= 1'b0;
    end else begin
      cfg_stale_drop <= stale_now;
    end
  end

  // --------------------------------------------------------------------------
  // Error report scanner
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SCAN_FIND,
    SCAN_READ,
    SCAN_LOOKUP,
    SCAN_REPORT
  } scan_state_t;

  scan_state_t      scan_state_q;
  logic [15:0]      scan_entry_q;
  logic             scan_found;
  logic [TAG_W-1:0] scan_next;
  logic             scan_atomic;

  rae_first_set #(
    .WIDTH   (TABLE_DEPTH),
    .INDEX_W (TAG_W)
  ) u_scan (
    .bits  (entry_error_q),
    .found (scan_found),
    .index (scan_next)
  );

  assign scan_read    = (scan_state_q == SCAN_READ) && !(sink_read && (sink_read_tag[0] == scan_tag_q[0]));
  assign scan_counter = scan_entry_q[E_COUNTER_LO +: 4];
  assign scan_atomic  = is_atomic(scan_entry_q[E_OP_LO +: 4]);

  // An atomic spends its own reservation, other requests need a free slot
  assign scan_push = (scan_state_q == SCAN_REPORT) && !sink_push && (scan_atomic || cpl_space);
  assign scan_done = scan_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_state_q <= SCAN_FIND;
    end else begin
      case (scan_state_q)
        SCAN_FIND: begin
          if (scan_found) begin
            scan_state_q <= SCAN_READ;
          end
        end
        SCAN_READ: begin
          if (scan_read) begin
            scan_state_q <= SCAN_LOOKUP;
          end
        end
        SCAN_LOOKUP: begin
          scan_state_q <= SCAN_REPORT;
        end
        SCAN_REPORT: begin
          if (scan_push) begin
            scan_state_q <= SCAN_FIND;
          end
        end
        default: begin
          scan_state_q <= SCAN_FIND;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (scan_state_q == SCAN_FIND) begin
      scan_tag_q <= scan_next;
    end
    if (scan_state_q == SCAN_LOOKUP) begin
      scan_entry_q <= table_rdata[scan_tag_q[0]][15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Completion queue with reservations for outstanding atomics
  // --------------------------------------------------------------------------

  logic [CPL_CNT_W-1:0] cpl_count;
  logic [CPL_CNT_W-1:0] reserved_q;
  logic [CPL_CNT_W:0]   cpl_used;
  logic                 cpl_push;
  logic [CPL_W-1:0]     cpl_data;
  logic                 reserve;
  logic                 unreserve;

  // Atomics reserve at most CPL_DEPTH - 1 slots, so an error report of another
  // request always finds one once the core has drained the queue
  assign cpl_used      = (CPL_CNT_W + 1)'(cpl_count) + (CPL_CNT_W + 1)'(reserved_q);
  assign cpl_space     = cpl_used < (CPL_CNT_W + 1)'(CPL_FULL);
  assign cpl_space_two = (cpl_used + 1'b1) < (CPL_CNT_W + 1)'(CPL_FULL);

  assign reserve   = alloc_go && slot_is_atomic;
  assign unreserve = sink_release || (scan_push && scan_atomic);
  assign cpl_push  = sink_push || scan_push || fence_go;

  always_comb begin
    cpl_data = '0;
    if (sink_push) begin
      cpl_data[P_VALUE_LO +: 64]  = rsp_flit[63:0];
      cpl_data[P_ID_LO +: 8]      = sink_entry_q[E_ID_LO +: 8];
      cpl_data[P_KIND_LO +: 2]    = CPL_ATOMIC;
      cpl_data[P_COUNTER_LO +: 4] = sink_counter;
    end else if (scan_push) begin
      cpl_data[P_ID_LO +: 8]      = scan_entry_q[E_ID_LO +: 8];
      cpl_data[P_KIND_LO +: 2]    = CPL_ERROR;
      cpl_data[P_COUNTER_LO +: 4] = scan_counter;
    end else begin
      cpl_data[P_ID_LO +: 8]      = slot_id;
      cpl_data[P_KIND_LO +: 2]    = CPL_FENCE;
      cpl_data[P_COUNTER_LO +: 4] = slot_counter;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_q <= '0;
    end else if (reserve && !unreserve) begin
      reserved_q <= reserved_q + 1'b1;
    end else if (unreserve && !reserve) begin
      reserved_q <= reserved_q - 1'b1;
    end
  end

  rae_fifo #(
    .WIDTH (CPL_W),
    .DEPTH (CPL_DEPTH)
  ) u_completions (
    .clk       (clk),
    .rst       (rst),
    .push      (cpl_push),
    .push_data (cpl_data),
    .pop       (core_cpl_valid && core_cpl_ready),
    .pop_data  (core_cpl_data),
    .not_empty (core_cpl_valid),
    .count     (cpl_count)
  );

endmodule
