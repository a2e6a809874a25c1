// ----------------------------------------------------------------------------
// rae_hub.sv
// Nine-port two-class switch of the spine
// ----------------------------------------------------------------------------

module rae_hub #(
  parameter int ENGINE_DEPTH   = 4,
  parameter int NETWORK_DEPTH  = 8,
  parameter int ENGINE_CREDITS = 6,
  parameter int ROUTER_CREDITS = 31
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [4:0]           cluster_id,
  input  logic [7:0]           engine_started,

  input  logic [8:0]           in_valid,
  input  logic [8:0][79:0]     in_flit,
  output logic [7:0][1:0]      in_credit,
  output logic [1:0][3:0]      network_count,

  output logic [8:0]           out_valid,
  output logic [8:0][79:0]     out_flit,
  input  logic [8:0][1:0]      out_credit,
  input  logic                 network_link_up,

  output logic                 network_drop
);

  localparam int PORTS           = 9;
  localparam int NETWORK         = rae_pkg::NUM_ENGINES;
  localparam int OWED_W          = $clog2(ENGINE_DEPTH + 1);
  localparam int ENGINE_CREDIT_W = $clog2(ENGINE_CREDITS + 1);
  localparam int ROUTER_CREDIT_W = $clog2(ROUTER_CREDITS + 1);

  logic [PORTS-1:0][1:0][8:0]       fifo_request;
  logic [PORTS-1:0][1:0]            fifo_drop;
  logic [PORTS-1:0][1:0]            fifo_tail;
  logic [PORTS-1:0][1:0][74:0]      fifo_popped;
  logic [PORTS-1:0][1:0]            fifo_pop;
  logic [PORTS-1:0][1:0][PORTS-1:0] grant;
  logic [4:0]                       route_cluster_id;
  logic [7:0]                       route_started;

  // Routing reads its own copies of the configuration, because the APB block
  // sits at the far end of the band. The copies lag by one cycle, so packets
  // for a newly started engine are dropped for one cycle longer.
  always_ff @(posedge clk) begin
    route_cluster_id <= cluster_id;
    route_started    <= engine_started;
  end

  // ==========================================================================
  // Input ports
  // ==========================================================================

  for (genvar i = 0; i < PORTS; i++) begin : g_input
    localparam int DEPTH   = (i == NETWORK) ? NETWORK_DEPTH : ENGINE_DEPTH;
    localparam int COUNT_W = $clog2(DEPTH + 1);

    logic                    head;
    logic                    flit_class;
    logic                    own_cluster;
    logic [2:0]              engine_index;
    logic [1:0]              head_kind;
    logic [1:0][1:0]         held_kind;
    logic [1:0]              write;
    logic [1:0][COUNT_W-1:0] count;
    logic                    input_rst_n;

    rae_reset_stage u_reset_stage (
      .clk       (clk),
      .rst_in_n  (rst_n),
      .rst_out_n (input_rst_n)
    );

    assign head         = in_flit[i][rae_pkg::F_HEAD];
    assign flit_class   = in_flit[i][rae_pkg::F_CLASS];
    assign own_cluster  = in_flit[i][rae_pkg::F_DEST_LO + 3 +: rae_pkg::CLUSTER_W] == route_cluster_id;
    assign engine_index = in_flit[i][70:68];

    // Route kind {network, engine}, decided on the head and held for the rest
    // of the packet. Neither bit set drops the packet. Packets for an engine
    // that has not started since reset are dropped uncounted, because that
    // engine grants no credits and would block the FIFO for every other output.
    assign head_kind[1] = ~own_cluster & (i != NETWORK);
    assign head_kind[0] = own_cluster & route_started[engine_index];
    assign write[0]     = in_valid[i] & ~flit_class;
    assign write[1]     = in_valid[i] & flit_class;

    always_ff @(posedge clk) begin
      for (int c = 0; c < 2; c++) begin
        if (write[c] && head) begin
          held_kind[c] <= head_kind;
        end
      end
    end

    // One FIFO per class. The class bit is implied by the FIFO and the
    // reserved bits are zero, so neither is stored.
    for (genvar c = 0; c < 2; c++) begin : g_class
      rae_hub_fifo #(
        .DEPTH (DEPTH)
      ) u_fifo (
        .clk           (clk),
        .rst_n         (input_rst_n),
        .scan_en       (scan_en),
        .write         (write[c]),
        .write_kind    (head ? head_kind : held_kind[c]),
        .write_flit    ({in_flit[i][78:68], in_flit[i][63:0]}),
        .pop           (fifo_pop[i][c]),
        .head_request  (fifo_request[i][c]),
        .head_drop     (fifo_drop[i][c]),
        .head_tail     (fifo_tail[i][c]),
        .popped_flit   (fifo_popped[i][c]),
        .count         (count[c])
      );

      assign fifo_pop[i][c] = (|grant[i][c]) | fifo_drop[i][c];
    end

    if (i == NETWORK) begin : g_network
      logic network_drop_q;

      always_ff @(posedge clk) begin
        if (!input_rst_n) begin
          network_drop_q <= 1'b0;
        end else begin
          network_drop_q <= in_valid[i] & head & ~own_cluster;
        end
      end

      assign network_drop  = network_drop_q;
      assign network_count = count;
    end else begin : g_engine
      logic [1:0][OWED_W-1:0]  owed;
      logic [1:0]              issue;
      logic [1:0]              credit_q;
      logic [1:0][COUNT_W-1:0] unused_count;

      assign unused_count = count;

      // Credits to the engine: the buffer depth once the engine has
      // started, then one per popped entry, at most one per cycle per class
      for (genvar c = 0; c < 2; c++) begin : g_credit
        assign issue[c] = engine_started[i] & ((owed[c] != '0) | fifo_pop[i][c]);
      end

      always_ff @(posedge clk) begin
        if (!input_rst_n) begin
          owed     <= {2{OWED_W'(ENGINE_DEPTH)}};
          credit_q <= '0;
        end else begin
          for (int c = 0; c < 2; c++) begin
            owed[c] <= owed[c] + OWED_W'(fifo_pop[i][c]) - OWED_W'(issue[c]);
          end
          credit_q <= issue;
        end
      end

      assign in_credit[i] = credit_q;
    end
  end

  // ==========================================================================
  // Output ports
  // ==========================================================================

  for (genvar o = 0; o < PORTS; o++) begin : g_output
    localparam int INPUTS   = (o == NETWORK) ? PORTS - 1 : PORTS;
    localparam int CREDIT_W = (o == NETWORK) ? ROUTER_CREDIT_W : ENGINE_CREDIT_W;

    logic [1:0][INPUTS-1:0]       request;
    logic [1:0][INPUTS-1:0]       tail;
    logic [1:0][INPUTS-1:0][74:0] popped;
    logic [1:0][INPUTS-1:0]       output_grant;
    logic                         output_rst_n;

    rae_reset_stage u_reset_stage (
      .clk       (clk),
      .rst_in_n  (rst_n),
      .rst_out_n (output_rst_n)
    );

    always_comb begin
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < INPUTS; i++) begin
          request[c][i] = fifo_request[i][c][o];
          tail[c][i]    = fifo_tail[i][c];
          popped[c][i]  = fifo_popped[i][c];
        end
      end
    end

    rae_hub_output #(
      .INPUTS   (INPUTS),
      .CREDIT_W (CREDIT_W),
      .NETWORK  (o == NETWORK)
    ) u_output (
      .clk         (clk),
      .rst_n       (output_rst_n),
      .scan_en     (scan_en),
      .request     (request),
      .tail        (tail),
      .popped_flit (popped),
      .credit      (out_credit[o]),
      .link_up     (network_link_up),
      .grant       (output_grant),
      .out_valid   (out_valid[o]),
      .out_flit    (out_flit[o])
    );

    for (genvar i = 0; i < PORTS; i++) begin : g_grant
      for (genvar c = 0; c < 2; c++) begin : g_class
        if (i < INPUTS) begin : g_used
          assign grant[i][c][o] = output_grant[c][i];
        end else begin : g_unused
          assign grant[i][c][o] = 1'b0;
        end
      end
    end
  end

endmodule
