// ----------------------------------------------------------------------------
// rae_hub_output.sv
// Hub output arbitration, grant stage and output register
// ----------------------------------------------------------------------------

module rae_hub_output #(
  parameter int INPUTS   = 9,
  parameter int CREDIT_W = 3,
  parameter bit NETWORK  = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [1:0][INPUTS-1:0]        request,
  input  logic [1:0][INPUTS-1:0]        tail,
  input  logic [1:0][INPUTS-1:0][74:0]  popped_flit,
  input  logic [1:0]                    credit,
  input  logic                          link_up,
  output logic [1:0][INPUTS-1:0]        grant,
  output logic                          out_valid,
  output logic [79:0]                   out_flit
);

  logic [1:0][INPUTS-1:0] last_grant;
  logic [1:0][INPUTS-1:0] rotated_grant;
  logic [1:0][INPUTS-1:0] candidate;
  logic [1:0]             locked;
  logic [1:0]             has_candidate;
  logic [1:0]             credit_ok;
  logic [1:0]             ready;
  logic [1:0]             send;
  logic [1:0]             forward;
  logic [1:0]             tail_sent;
  logic [1:0][INPUTS-1:0] selected;
  logic                   selected_any;
  logic                   deliver;
  logic [74:0]            selected_flit;
  logic [75:0]            out_data_n;
  logic                   flit_clk;

  // ==========================================================================
  // Arbitration stage
  // ==========================================================================

  // Per-class round robin, held to the tail
  for (genvar c = 0; c < 2; c++) begin : g_class
    rae_rr_arbiter #(
      .WIDTH (INPUTS)
    ) u_arbiter (
      .request    (request[c]),
      .last_grant (last_grant[c]),
      .grant      (rotated_grant[c])
    );

    assign candidate[c]     = locked[c] ? (request[c] & last_grant[c]) : rotated_grant[c];
    assign has_candidate[c] = locked[c] ? |(request[c] & last_grant[c]) : |request[c];
    assign grant[c]         = candidate[c] & {INPUTS{send[c]}};
    assign tail_sent[c]     = |(candidate[c] & tail[c]);
  end

  // Class choice: a started request packet keeps the output while it can go
  assign ready   = has_candidate & credit_ok;
  assign send[1] = ready[1] & ~(locked[0] & ready[0]);
  assign send[0] = ready[0] & ~send[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked     <= '0;
      last_grant <= {2{INPUTS'(1) << (INPUTS - 1)}};
      selected   <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (send[c]) begin
          locked[c] <= ~tail_sent[c];
        end
        if (send[c] && !locked[c]) begin
          last_grant[c] <= grant[c];
        end
        selected[c] <= candidate[c] & {INPUTS{forward[c]}};
      end
    end
  end

  // ==========================================================================
  // Data stage
  // ==========================================================================

  // Crossbar column, one-hot over the sources
  always_comb begin
    selected_flit = '0;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < INPUTS; i++) begin
        selected_flit = selected_flit | (popped_flit[c][i] & {75{selected[c][i]}});
      end
    end
  end

  assign selected_any = |selected;

  rae_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (selected_any),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  // Stored inverted, so that the flops' inverting outputs drive the port
  always_ff @(posedge flit_clk) begin
    out_data_n <= ~{|selected[1], selected_flit};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= selected_any & deliver;
    end
  end

  assign out_flit = {~out_data_n[75:64], 4'b0000, ~out_data_n[63:0]};

  // ==========================================================================
  // Credits for the downstream buffer
  // ==========================================================================

  // A credit pulse counts toward the grant in the cycle it is seen. The grant
  // register sits one edge ahead of the output register. The network port
  // has registered the router's pulse already, and the output takes it as it
  // arrives, so that the loop keeps the router's length. An engine's pulse
  // crosses up to 230 um of the band and is registered here first, which
  // makes its loop one edge longer, and the engine's inbound FIFOs are as
  // much deeper (Specification, section 8).
  if (NETWORK) begin : g_network
    logic [1:0][CREDIT_W-1:0] count;
    logic                     link_up_q;
    logic [1:0]               open;
    logic [1:0]               drop;
    logic [1:0]               sink;

    // While the link is down, or a cut packet is still draining, flits are
    // popped and thrown away here instead of waiting for router credits. A
    // flit granted just before a drop is also stopped at the output register.
    assign sink      = {2{~link_up_q}} | drop;
    assign credit_ok = {(count[1] != '0) | credit[1], (count[0] != '0) | credit[0]} | sink;
    assign forward   = send & ~sink;
    assign deliver   = link_up_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count     <= '0;
        link_up_q <= 1'b0;
        open      <= '0;
        drop      <= '0;
      end else begin
        link_up_q <= link_up;
        for (int c = 0; c < 2; c++) begin
          if (link_up) begin
            count[c] <= count[c] + CREDIT_W'(credit[c]) - CREDIT_W'(forward[c]);
          end else begin
            count[c] <= '0;
          end
          if (forward[c]) begin
            open[c] <= ~tail_sent[c];
          end else begin
            open[c] <= open[c] & link_up_q;
          end
          if (send[c]) begin
            drop[c] <= sink[c] & ~tail_sent[c];
          end else begin
            drop[c] <= drop[c] | (open[c] & ~link_up_q);
          end
        end
      end
    end
  end else begin : g_engine
    logic [1:0][CREDIT_W-1:0] count;
    logic [1:0]               credit_q;
    logic                     unused_link_up;

    assign unused_link_up = link_up;
    assign credit_ok      = {(count[1] != '0) | credit_q[1], (count[0] != '0) | credit_q[0]};
    assign forward        = send;
    assign deliver        = 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= '0;
        count    <= '0;
      end else begin
        credit_q <= credit;
        for (int c = 0; c < 2; c++) begin
          count[c] <= count[c] + CREDIT_W'(credit_q[c]) - CREDIT_W'(send[c]);
        end
      end
    end
  end

endmodule
