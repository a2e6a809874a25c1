// ----------------------------------------------------------------------------
// rae_net_port.sv
// Network port registers, link state and router credits
// ----------------------------------------------------------------------------

module rae_net_port #(
  parameter int INPUT_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cluster_ready,

  output logic             net_out_valid,
  output logic [79:0]      net_out_flit,
  input  logic [1:0]       net_out_credit,
  input  logic             net_in_valid,
  input  logic [79:0]      net_in_flit,
  output logic [1:0]       net_in_credit,
  output logic             net_cluster_up,
  input  logic             net_router_up,

  input  logic             hub_out_valid,
  input  logic [79:0]      hub_out_flit,
  output logic [1:0]       hub_out_credit,
  output logic             hub_in_valid,
  output logic [79:0]      hub_in_flit,
  input  logic [1:0][3:0]  hub_in_count,
  output logic             link_up,
  output logic             router_up
);

  logic             in_valid_q;
  logic [79:0]      in_flit_q;
  logic             router_up_q;
  logic [1:0]       out_credit_q;
  logic             cluster_up_q;
  logic             out_valid_q;
  logic [79:0]      out_flit_q;
  logic [1:0]       in_credit_q;
  logic             link_up_prev;

  logic             in_class;
  logic             accept;
  logic [1:0]       insert;
  logic             insert_class;
  logic [79:0]      error_tail;
  logic [1:0]       open;
  logic [1:0]       closing;
  logic [1:0]       room;
  logic [1:0][7:0]  open_destination;
  logic [1:0][3:0]  granted;
  logic [1:0][4:0]  committed;
  logic [1:0]       issue;
  logic             port_rst_n;

  rae_reset_stage u_reset_stage (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (port_rst_n)
  );

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // The pin terms keep back a flit and a credit loaded at the first edge of a
  // drop, which the router would otherwise take or count at the next edge if
  // the link is up again. Such a credit could promise the entry that an error
  // tail then takes.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_valid_q   <= 1'b0;
      router_up_q  <= 1'b0;
      out_credit_q <= '0;
      cluster_up_q <= 1'b0;
      out_valid_q  <= 1'b0;
      in_credit_q  <= '0;
      link_up_prev <= 1'b0;
    end else begin
      in_valid_q   <= net_in_valid;
      router_up_q  <= net_router_up;
      out_credit_q <= net_out_credit;
      cluster_up_q <= cluster_ready;
      out_valid_q  <= hub_out_valid & link_up & link_up_prev & net_router_up;
      in_credit_q  <= issue & {2{net_router_up}};
      link_up_prev <= link_up;
    end
  end

  always_ff @(posedge clk) begin
    in_flit_q  <= net_in_flit;
    out_flit_q <= hub_out_flit;
  end

  assign net_out_valid  = out_valid_q;
  assign net_out_flit   = out_flit_q;
  assign net_in_credit  = in_credit_q;
  assign net_cluster_up = cluster_up_q;

  assign link_up        = router_up_q & cluster_up_q;
  assign router_up      = router_up_q;
  assign hub_out_credit = out_credit_q;

  // ==========================================================================
  // Inbound flits
  // ==========================================================================

  // A packet cut off by a link drop is closed with an error tail, request
  // class first. The tail waits for a free entry and never takes one that a
  // credit has promised, nor meets a router flit: the router holds no credit
  // once the link is down, no credit is loaded at an edge at which
  // net_router_up is low, and none is granted while a class is closing. Room
  // for the tail is registered, because the count comes from across the hub,
  // and counts the writes of its own cycle but not the pops, so it never
  // overstates the free entries.
  assign in_class  = in_flit_q[rae_pkg::F_CLASS];
  assign accept    = in_valid_q & link_up;
  assign insert[0] = closing[0] & room[0] & ~accept;
  assign insert[1] = closing[1] & room[1] & ~accept & ~insert[0];
  assign insert_class = insert[1];

  always_comb begin
    error_tail = '0;
    error_tail[rae_pkg::F_CLASS] = insert_class;
    error_tail[rae_pkg::F_TAIL]  = 1'b1;
    error_tail[rae_pkg::F_ERROR] = 1'b1;
    error_tail[75:68] = open_destination[insert_class];
  end

  assign hub_in_valid = accept | (|insert);
  assign hub_in_flit  = (|insert) ? error_tail : in_flit_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      open    <= '0;
      closing <= '0;
      room    <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (insert[c] || (accept && in_class == c[0])) begin
          room[c] <= hub_in_count[c] < 4'(INPUT_DEPTH - 1);
        end else begin
          room[c] <= hub_in_count[c] < 4'(INPUT_DEPTH);
        end
        if (insert[c]) begin
          open[c]    <= 1'b0;
          closing[c] <= 1'b0;
        end else begin
          if (accept && in_class == c[0]) begin
            open[c] <= ~in_flit_q[rae_pkg::F_TAIL];
          end
          closing[c] <= closing[c] | (open[c] & ~link_up);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (accept && in_class == c[0] && in_flit_q[rae_pkg::F_HEAD]) begin
        open_destination[c] <= in_flit_q[75:68];
      end
    end
  end

  // ==========================================================================
  // Credits to the router
  // ==========================================================================

  // Granted counts the credits the router may hold. While the link is down
  // only the pulse now at the pin could survive, since the router drops all
  // older ones. After an edge at which net_router_up is low there is no such
  // pulse, so a drop by the router leaves none held.
  for (genvar c = 0; c < 2; c++) begin : g_credit
    assign committed[c] = {1'b0, hub_in_count[c]} + {1'b0, granted[c]};
    assign issue[c]     = link_up & ~(|closing) & (committed[c] < 5'(INPUT_DEPTH));
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      granted <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (link_up) begin
          granted[c] <= granted[c] + 4'(issue[c]) - 4'(accept && in_class == c[0]);
        end else begin
          granted[c] <= 4'(in_credit_q[c]);
        end
      end
    end
  end

endmodule
