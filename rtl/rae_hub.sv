// ----------------------------------------------------------------------------
// rae_hub.sv
// Nine-port two-class switch of the spine
// ----------------------------------------------------------------------------

module rae_hub #(
  parameter int ENGINE_DEPTH   = 4,
  parameter int NETWORK_DEPTH  = 8,
  parameter int ENGINE_CREDITS = 5,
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
  localparam int NETWORK         = 8;
  localparam int ROUTE_W         = 9;
  localparam int STORED_W        = 75;
  localparam int ENTRY_W         = STORED_W + ROUTE_W;
  localparam int OWED_W          = $clog2(ENGINE_DEPTH + 1);
  localparam int ENGINE_CREDIT_W = $clog2(ENGINE_CREDITS + 1);
  localparam int ROUTER_CREDIT_W = $clog2(ROUTER_CREDITS + 1);

  logic [PORTS-1:0][1:0]               fifo_valid;
  logic [PORTS-1:0][1:0][79:0]         fifo_flit;
  logic [PORTS-1:0][1:0][STORED_W-1:0] fifo_stored;
  logic [PORTS-1:0][1:0][ROUTE_W-1:0]  fifo_route;
  logic [PORTS-1:0][1:0]               fifo_pop;
  logic [PORTS-1:0][1:0][PORTS-1:0]    grant;

  // ==========================================================================
  // Input ports
  // ==========================================================================

  for (genvar i = 0; i < PORTS; i++) begin : g_input
    localparam int DEPTH   = (i == NETWORK) ? NETWORK_DEPTH : ENGINE_DEPTH;
    localparam int COUNT_W = $clog2(DEPTH + 1);

    logic                       head;
    logic                       flit_class;
    logic                       own_cluster;
    logic [2:0]                 engine_index;
    logic                       unstarted;
    logic [ROUTE_W-1:0]         head_route;
    logic [ROUTE_W-1:0]         write_route;
    logic [1:0][ROUTE_W-1:0]    held_route;
    logic [1:0]                 write;
    logic [1:0][COUNT_W-1:0]    count;

    assign head         = in_flit[i][rae_pkg::F_HEAD];
    assign flit_class   = in_flit[i][rae_pkg::F_CLASS];
    assign own_cluster  = in_flit[i][75:71] == cluster_id;
    assign engine_index = in_flit[i][70:68];
    assign unstarted    = ~engine_started[engine_index];

    // Output port, decided on the head and held for the packet. A route of
    // all zeros drops the packet. Packets of either class for an engine that
    // has not started since reset are dropped uncounted, because that engine
    // grants no credits and would block the FIFO for every other output.
    always_comb begin
      head_route = '0;
      if (own_cluster && !unstarted) begin
        head_route[4'(engine_index)] = 1'b1;
      end else if (!own_cluster && i != NETWORK) begin
        head_route[NETWORK] = 1'b1;
      end
    end

    assign write_route = head ? head_route : held_route[flit_class];
    assign write[0]    = in_valid[i] & ~flit_class;
    assign write[1]    = in_valid[i] & flit_class;

    always_ff @(posedge clk) begin
      for (int c = 0; c < 2; c++) begin
        if (write[c] && head) begin
          held_route[c] <= head_route;
        end
      end
    end

    // One FIFO per class. The class bit is implied by the FIFO and the
    // reserved bits are zero, so neither is stored.
    for (genvar c = 0; c < 2; c++) begin : g_class
      rae_hub_fifo #(
        .DEPTH (DEPTH),
        .WIDTH (ENTRY_W)
      ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (write[c]),
        .write_data ({write_route, in_flit[i][78:68], in_flit[i][63:0]}),
        .pop        (fifo_pop[i][c]),
        .head_valid (fifo_valid[i][c]),
        .head_data  ({fifo_route[i][c], fifo_stored[i][c]}),
        .count      (count[c])
      );

      assign fifo_flit[i][c] = {1'(c), fifo_stored[i][c][74:64], 4'b0000, fifo_stored[i][c][63:0]};
      assign fifo_pop[i][c]  = (|grant[i][c]) | (fifo_valid[i][c] & ~(|fifo_route[i][c]));
    end

    if (i == NETWORK) begin : g_network
      logic network_drop_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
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
        if (!rst_n) begin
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
    logic [1:0][INPUTS-1:0][79:0] flit;
    logic [1:0][INPUTS-1:0]       output_grant;

    always_comb begin
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < INPUTS; i++) begin
          request[c][i] = fifo_valid[i][c] & fifo_route[i][c][o];
          tail[c][i]    = fifo_flit[i][c][rae_pkg::F_TAIL];
          flit[c][i]    = fifo_flit[i][c];
        end
      end
    end

    rae_hub_output #(
      .INPUTS   (INPUTS),
      .CREDIT_W (CREDIT_W),
      .NETWORK  (o == NETWORK)
    ) u_output (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .request   (request),
      .tail      (tail),
      .flit      (flit),
      .credit    (out_credit[o]),
      .link_up   (network_link_up),
      .grant     (output_grant),
      .out_valid (out_valid[o]),
      .out_flit  (out_flit[o])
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
