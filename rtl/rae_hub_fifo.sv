// ----------------------------------------------------------------------------
// rae_hub_fifo.sv
// Hub input FIFO with registered head and gated entries
// ----------------------------------------------------------------------------

module rae_hub_fifo #(
  parameter int DEPTH   = 4,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write,
  input  logic [1:0]         write_kind,
  input  logic [74:0]        write_flit,
  input  logic               pop,
  output logic [8:0]         head_request,
  output logic               head_drop,
  output logic               head_tail,
  output logic [74:0]        popped_flit,
  output logic [COUNT_W-1:0] count
);

  // Route kind {network, engine}, tail and engine index of an entry
  typedef struct packed {
    logic [1:0] kind;
    logic       tail;
    logic [2:0] index;
  } control_t;

  logic [DEPTH-1:0]            write_pointer;
  logic [DEPTH-1:0]            read_pointer;
  logic [DEPTH-1:0]            next_pointer;
  logic [DEPTH-1:0]            popped_pointer;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0][74:0]      popped_entry;
  logic [DEPTH-1:0][5:0]       next_entry;
  logic                        head_valid;
  logic                        more;
  control_t                    write_control;
  control_t                    next_control;
  control_t                    advance_control;
  logic                        advance_valid;
  logic [8:0]                  advance_request;
  logic [8:0]                  stay_request;
  logic [8:0]                  write_request;
  logic                        stay_drop;
  logic                        stay_tail;
  logic [DEPTH-1:0]            next_read_pointer;
  logic [COUNT_W-1:0]          count_stay;
  logic [COUNT_W-1:0]          next_count;
  logic                        next_head_valid;
  logic [8:0]                  next_request;
  logic                        next_drop;
  logic                        next_tail;

  function automatic logic [8:0] request_of(logic valid, logic [1:0] kind, logic [2:0] index);
    request_of = {valid & kind[1], {8{valid & kind[0]}} & (8'(1) << index)};
  endfunction

  assign next_pointer   = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
  assign popped_pointer = {read_pointer[0], read_pointer[DEPTH-1:1]};
  assign write_control  = {write_kind, write_flit[73], write_flit[66:64]};

  // ==========================================================================
  // Entries, one clock gate each
  // ==========================================================================

  // The route kind is stored with the flit, and the engine index is taken
  // from its destination field. Entries are stored inverted, so that the read
  // multiplexers take the flops' inverting outputs without an inverter.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [76:0] data_n;
    logic [76:0] data;

    rae_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write & write_pointer[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      data_n <= ~{write_kind, write_flit};
    end

    assign data            = ~data_n;
    assign next_entry[k]   = {data[76:75], data[73], data[66:64]} & {6{next_pointer[k]}};
    assign popped_entry[k] = data[74:0] & {75{popped_pointer[k]}};
  end

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer  <= DEPTH'(1);
      count         <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      read_pointer <= next_read_pointer;
      count        <= next_count;
      head_valid   <= next_head_valid;
    end
  end

  // ==========================================================================
  // Head registers
  // ==========================================================================

  // The head is kept as the request vector that the output arbiters read,
  // with valid folded in. Both outcomes of the pop are prepared from registers
  // and the write, so the late pop only selects between them.
  always_comb begin
    next_control = '0;
    for (int k = 0; k < DEPTH; k++) begin
      next_control = next_control | next_entry[k];
    end
  end

  assign count_stay      = count + COUNT_W'(write);
  assign more            = count > COUNT_W'(1);
  assign advance_control = more ? next_control : write_control;
  assign advance_valid   = more | write;
  assign advance_request = request_of(advance_valid, advance_control.kind, advance_control.index);
  assign write_request   = request_of(write, write_kind, write_flit[66:64]);
  assign stay_request    = head_valid ? head_request : write_request;
  assign stay_drop       = head_valid ? head_drop : (write & (write_kind == 2'b00));
  assign stay_tail       = head_valid ? head_tail : write_flit[73];

  // The pop is the grant of up to nine outputs, decided across the hub in
  // the same cycle, and arrives last. It selects between the two outcomes
  // as the last gate ahead of the registers (rae_hub_select): merged into
  // this module's logic, it stood six gates from head_request and count,
  // which missed setup by 24.4 ps at SS in run rae_cluster-route-10.
  rae_hub_select #(
    .WIDTH (DEPTH + COUNT_W + 12)
  ) u_pop_select (
    .select     (pop),
    .when_set   ({next_pointer, count_stay - COUNT_W'(1), advance_valid, advance_request,
                  advance_valid & (advance_control.kind == 2'b00), advance_control.tail}),
    .when_clear ({read_pointer, count_stay, head_valid | write, stay_request, stay_drop, stay_tail}),
    .selected   ({next_read_pointer, next_count, next_head_valid, next_request, next_drop, next_tail})
  );

  // Reset although head_valid alone would clear them at the second reset
  // edge: in gate simulation the unknown requests reach the arbiters and
  // come back as an unknown pop, which holds them unknown for good.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_request <= '0;
      head_drop    <= 1'b0;
      head_tail    <= 1'b0;
    end else begin
      head_request <= next_request;
      head_drop    <= next_drop;
      head_tail    <= next_tail;
    end
  end

  // ==========================================================================
  // Read of the popped entry
  // ==========================================================================

  // The output register loads the entry popped at the last edge. A full FIFO
  // takes no write, so no write reaches that entry before the edge that loads it.
  always_comb begin
    popped_flit = '0;
    for (int k = 0; k < DEPTH; k++) begin
      popped_flit = popped_flit | popped_entry[k];
    end
  end

endmodule
