// ----------------------------------------------------------------------------
// rae_ls_arbiter.sv
// Per-bank local-store arbiter and core port
// ----------------------------------------------------------------------------

// An accepted core access owns its bank in the next cycle, so read data has a
// fixed latency. Ready is withheld while a read-modify-write could still be open
// at that point, and after three core accesses in a row while remote requests
// wait. A core that has waited two cycles stops new read-modify-write reads.
// Remote requests take the banks the core leaves (get-data write, put write,
// packetizer read, in that order) and alternate with the atomic unit per bank.
// Plain writes wait while a read-modify-write on their bank is between its read
// and its write.

module rae_ls_arbiter
  import rae_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // Core port
  input  logic                          core_ls_valid,
  output logic                          core_ls_ready,
  input  logic                          core_ls_write,
  input  logic [LS_ADDR_W-1:0]          core_ls_addr,
  input  logic [LINE_W-1:0]             core_ls_wdata,
  input  logic [15:0]                   core_ls_wstrb,
  output logic                          core_ls_rvalid,
  output logic [LINE_W-1:0]             core_ls_rdata,

  // Atomic unit
  input  logic                          rmw_req,
  input  logic [LS_ADDR_W-1:0]          rmw_line,
  output logic                          rmw_gnt,
  output logic                          partial_start,
  output logic [LS_ADDR_W-1:0]          partial_line,
  output logic [LINE_W-1:0]             partial_wdata,
  output logic [15:0]                   partial_wstrb,

  // Get data written back by the tracker
  input  logic                          sink_req,
  input  logic [LS_ADDR_W-1:0]          sink_line,
  input  logic [LINE_W-1:0]             sink_data,
  output logic                          sink_gnt,

  // Put data written by the target decoder
  input  logic                          target_req,
  input  logic [LS_ADDR_W-1:0]          target_line,
  input  logic [LINE_W-1:0]             target_data,
  output logic                          target_gnt,

  // Packetizer reads
  input  logic                          read_req,
  input  logic [LS_ADDR_W-1:0]          read_line,
  output logic                          read_gnt,

  // Banks
  output logic [BANKS-1:0]              bank_enable,
  output logic [BANKS-1:0]              bank_write,
  output logic [BANKS-1:0][ROW_W-1:0]   bank_row,
  output logic [BANKS-1:0][LINE_W-1:0]  bank_wdata,
  output logic [BANKS-1:0]              bank_rmw_write,
  input  logic [BANKS-1:0][LINE_W-1:0]  bank_rdata
);

  localparam logic [1:0] SOURCE_CORE   = 2'd0;
  localparam logic [1:0] SOURCE_SINK   = 2'd1;
  localparam logic [1:0] SOURCE_TARGET = 2'd2;

  // --------------------------------------------------------------------------
  // Core request register
  // --------------------------------------------------------------------------

  logic                 ready_q;
  logic                 accept;
  logic                 partial_in;
  logic                 core_valid_q;
  logic                 core_write_q;
  logic                 core_partial_q;
  logic [LS_ADDR_W-1:0] core_line_q;
  logic [LINE_W-1:0]    core_wdata_q;
  logic [15:0]          core_wstrb_q;

  assign accept     = core_ls_valid && ready_q;
  assign partial_in = core_ls_write && !(&core_ls_wstrb);

  always_ff @(posedge clk) begin
    if (rst) begin
      core_valid_q <= 1'b0;
    end else begin
      core_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      core_write_q   <= core_ls_write;
      core_partial_q <= partial_in;
      core_line_q    <= core_ls_addr;
      core_wdata_q   <= core_ls_wdata;
      core_wstrb_q   <= core_ls_wstrb;
    end
  end

  assign partial_start = core_valid_q && core_partial_q;
  assign partial_line  = core_line_q;
  assign partial_wdata = core_wdata_q;
  assign partial_wstrb = core_wstrb_q;

  // --------------------------------------------------------------------------
  // Bank grants
  // --------------------------------------------------------------------------

  logic [1:0]             core_bank;
  logic [BANKS-1:0]       open_q;
  logic [BANKS-1:0]       write_back_q;
  logic [ROW_W-1:0]       open_row_q       [BANKS];
  logic [ROW_W-1:0]       write_back_row_q [BANKS];
  logic [BANKS-1:0]       rmw_first_q;
  logic [1:0]             core_wait_q;
  logic                   core_starved;
  logic                   rmw_allowed;
  logic [BANKS-1:0]       core_on;
  logic [BANKS-1:0]       give_rmw;
  logic [BANKS-1:0]       give_sink;
  logic [BANKS-1:0]       give_target;
  logic [BANKS-1:0]       give_read;
  logic [BANKS-1:0]       contested;
  logic [LINE_W-1:0]      core_stage_q;
  logic [LINE_W-1:0]      sink_stage_q;
  logic [LINE_W-1:0]      target_stage_q;

  assign core_bank    = core_line_q[1:0];
  assign core_starved = core_wait_q >= 2'd2;
  assign rmw_allowed  = rmw_req && !ready_q && !core_starved && !partial_start;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic busy;
    logic want_rmw;
    logic sink_ok;
    logic target_ok;
    logic read_ok;
    logic remote_ok;

    assign core_on[b] = core_valid_q && (core_bank == b[1:0]);
    assign busy       = core_on[b] || write_back_q[b];
    assign want_rmw   = rmw_allowed && (rmw_line[1:0] == b[1:0]) && !busy;
    assign sink_ok    = sink_req && (sink_line[1:0] == b[1:0]) && !busy && !open_q[b];
    assign target_ok  = target_req && (target_line[1:0] == b[1:0]) && !busy && !open_q[b];
    assign read_ok    = read_req && (read_line[1:0] == b[1:0]) && !busy;
    assign remote_ok  = sink_ok || target_ok || read_ok;

    assign contested[b]   = want_rmw && remote_ok;
    assign give_rmw[b]    = want_rmw && (!remote_ok || rmw_first_q[b]);
    assign give_sink[b]   = sink_ok && !give_rmw[b];
    assign give_target[b] = target_ok && !give_rmw[b] && !sink_ok;
    assign give_read[b]   = read_ok && !give_rmw[b] && !sink_ok && !target_ok;

    // Bank input registers
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable[b]    <= 1'b0;
        bank_write[b]     <= 1'b0;
        bank_rmw_write[b] <= 1'b0;
      end else begin
        bank_enable[b]    <= busy || give_rmw[b] || give_sink[b] || give_target[b] || give_read[b];
        bank_write[b]     <= (core_on[b] && core_write_q && !core_partial_q) || write_back_q[b]
                             || give_sink[b] || give_target[b];
        bank_rmw_write[b] <= write_back_q[b];
      end
    end

    logic [ROW_W-1:0] row_next;
    logic [1:0]       source_next;
    logic [1:0]       source_q;

    always_comb begin
      if (core_on[b]) begin
        row_next = core_line_q[LS_ADDR_W-1:2];
      end else if (write_back_q[b]) begin
        row_next = write_back_row_q[b];
      end else if (give_rmw[b]) begin
        row_next = rmw_line[LS_ADDR_W-1:2];
      end else if (give_sink[b]) begin
        row_next = sink_line[LS_ADDR_W-1:2];
      end else if (give_target[b]) begin
        row_next = target_line[LS_ADDR_W-1:2];
      end else begin
        row_next = read_line[LS_ADDR_W-1:2];
      end
    end

    always_comb begin
      if (core_on[b]) begin
        source_next = SOURCE_CORE;
      end else if (give_sink[b]) begin
        source_next = SOURCE_SINK;
      end else begin
        source_next = SOURCE_TARGET;
      end
    end

    always_ff @(posedge clk) begin
      bank_row[b] <= row_next;
      source_q    <= source_next;
    end

    // Write data from the staging register of the source
    assign bank_wdata[b] = (source_q == SOURCE_CORE) ? core_stage_q
                         : (source_q == SOURCE_SINK) ? sink_stage_q
                         : target_stage_q;

    // Read-modify-write in flight: open for one cycle, then written back
    always_ff @(posedge clk) begin
      if (rst) begin
        open_q[b]       <= 1'b0;
        write_back_q[b] <= 1'b0;
      end else begin
        open_q[b]       <= give_rmw[b] || (core_on[b] && core_partial_q);
        write_back_q[b] <= open_q[b];
      end
    end

    always_ff @(posedge clk) begin
      open_row_q[b]       <= row_next;
      write_back_row_q[b] <= open_row_q[b];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        rmw_first_q[b] <= 1'b0;
      end else if (contested[b]) begin
        rmw_first_q[b] <= !give_rmw[b];
      end
    end
  end

  // Write staging, one register per source since each source writes one bank at a time
  always_ff @(posedge clk) begin
    if (core_valid_q && core_write_q) begin
      core_stage_q <= core_wdata_q;
    end
    if (sink_gnt) begin
      sink_stage_q <= sink_data;
    end
    if (target_gnt) begin
      target_stage_q <= target_data;
    end
  end

  assign rmw_gnt    = |give_rmw;
  assign sink_gnt   = |give_sink;
  assign target_gnt = |give_target;
  assign read_gnt   = |give_read;

  // --------------------------------------------------------------------------
  // Core ready
  // --------------------------------------------------------------------------

  logic       rmw_read_now;
  logic       remote_waiting;
  logic [1:0] streak_q;
  logic [1:0] streak_next;
  logic       ready_next;

  assign rmw_read_now   = rmw_gnt || partial_start;
  assign remote_waiting = (sink_req && !sink_gnt) || (target_req && !target_gnt) || (read_req && !read_gnt);
  assign streak_next    = !accept ? 2'd0 : (streak_q == 2'd3) ? 2'd3 : streak_q + 2'd1;

  assign ready_next = !rmw_read_now
                      && !(accept && partial_in)
                      && (!rmw_req || core_starved)
                      && !(remote_waiting && (streak_next == 2'd3));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q     <= 1'b0;
      streak_q    <= 2'd0;
      core_wait_q <= 2'd0;
    end else begin
      ready_q  <= ready_next;
      streak_q <= streak_next;
      if (core_ls_valid && !ready_q) begin
        core_wait_q <= (core_wait_q == 2'd3) ? 2'd3 : core_wait_q + 2'd1;
      end else begin
        core_wait_q <= 2'd0;
      end
    end
  end

  assign core_ls_ready = ready_q;

  // --------------------------------------------------------------------------
  // Core read return, three cycles after acceptance
  // --------------------------------------------------------------------------

  logic       return_first_q;
  logic       return_second_q;
  logic [1:0] return_first_bank_q;
  logic [1:0] return_second_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_first_q  <= 1'b0;
      return_second_q <= 1'b0;
      core_ls_rvalid  <= 1'b0;
    end else begin
      return_first_q  <= core_valid_q && !core_write_q;
      return_second_q <= return_first_q;
      core_ls_rvalid  <= return_second_q;
    end
  end

  always_ff @(posedge clk) begin
    return_first_bank_q  <= core_bank;
    return_second_bank_q <= return_first_bank_q;
    if (return_second_q) begin
      core_ls_rdata <= bank_rdata[return_second_bank_q];
    end
  end

endmodule
