// ----------------------------------------------------------------------------
// rae_hub_output.sv
// Hub output arbitration, credits and output register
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
  input  logic [1:0][INPUTS-1:0][79:0]  flit,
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
  logic [1:0]             tail_sent;
  logic                   discard;
  logic [79:0]            selected_flit;
  logic                   flit_clk;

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
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (send[c]) begin
          locked[c] <= ~tail_sent[c];
        end
        if (send[c] && !locked[c]) begin
          last_grant[c] <= grant[c];
        end
      end
    end
  end

  // Crossbar column
  always_comb begin
    selected_flit = '0;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < INPUTS; i++) begin
        selected_flit = selected_flit | (flit[c][i] & {80{grant[c][i]}});
      end
    end
  end

  // Output register
  rae_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (|send),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    out_flit <= selected_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |send & ~discard;
    end
  end

  // Credits for the downstream buffer
  if (NETWORK) begin : g_network
    logic [1:0][CREDIT_W-1:0] count;
    logic                     link_up_q;
    logic [1:0]               open;
    logic [1:0]               drop;
    logic [1:0]               sink;
    logic [1:0]               forward;

    // While the link is down, or a cut packet is still draining, flits are
    // popped and thrown away here instead of waiting for router credits.
    assign sink      = {2{~link_up_q}} | drop;
    assign credit_ok = {(count[1] != '0), (count[0] != '0)} | sink;
    assign forward   = send & ~sink;
    assign discard   = |(send & sink);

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
    logic                     unused_link_up;

    assign unused_link_up = link_up;
    assign credit_ok      = {(count[1] != '0), (count[0] != '0)};
    assign discard        = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        for (int c = 0; c < 2; c++) begin
          count[c] <= count[c] + CREDIT_W'(credit[c]) - CREDIT_W'(send[c]);
        end
      end
    end
  end

endmodule
