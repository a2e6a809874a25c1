// ----------------------------------------------------------------------------
// rae_skid_buffer.sv
// Link registers, inbound FIFOs, credits, class arbiter
// ----------------------------------------------------------------------------

module rae_skid_buffer
  import rae_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              enable,

  // Link to the spine
  output logic              link_out_valid,
  output logic [FLIT_W-1:0] link_out_flit,
  input  logic [1:0]        link_out_credit,
  input  logic              link_in_valid,
  input  logic [FLIT_W-1:0] link_in_flit,
  output logic [1:0]        link_in_credit,

  // Outbound flits from the packetizer
  input  logic              req_valid,
  input  logic [FLIT_W-1:0] req_flit,
  output logic              req_taken,
  input  logic              rsp_valid,
  input  logic [FLIT_W-1:0] rsp_flit,
  output logic              rsp_taken,

  // Inbound FIFO heads
  output logic              in_req_valid,
  output logic [FLIT_W-1:0] in_req_flit,
  input  logic              in_req_pop,
  output logic              in_rsp_valid,
  output logic [FLIT_W-1:0] in_rsp_flit,
  input  logic              in_rsp_pop,
  // Response flits taken at link_in and not yet popped, the one entering included
  output logic [LINK_LEVEL_W-1:0] in_rsp_level
);

  localparam int CREDIT_W = 3;
  localparam logic [CREDIT_W-1:0] GRANT = CREDIT_W'(LINK_FIFO_DEPTH);

  // --------------------------------------------------------------------------
  // Outbound
  // --------------------------------------------------------------------------

  logic [1:0]          credit_in_q;
  logic [CREDIT_W-1:0] credit_count_q [2];
  logic [1:0]          credit_ok;
  logic [1:0]          sent;
  logic                request_open_q;
  logic                continue_request;
  logic                send_request;
  logic                send_response;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in_q <= '0;
    end else begin
      credit_in_q <= link_out_credit;
    end
  end

  // A credit pulse can be spent in the cycle it is seen
  assign credit_ok[0] = (credit_count_q[0] != '0) || credit_in_q[0];
  assign credit_ok[1] = (credit_count_q[1] != '0) || credit_in_q[1];

  // Class arbitration
  assign continue_request = request_open_q && req_valid && credit_ok[0];
  assign send_response    = !continue_request && rsp_valid && credit_ok[1];
  assign send_request     = continue_request || (!send_response && req_valid && credit_ok[0]);

  assign sent[0]   = send_request;
  assign sent[1]   = send_response;
  assign req_taken = send_request;
  assign rsp_taken = send_response;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_open_q <= 1'b0;
    end else if (send_request) begin
      request_open_q <= !req_flit[F_TAIL];
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_credit
    always_ff @(posedge clk) begin
      if (rst) begin
        credit_count_q[c] <= '0;
      end else if (credit_in_q[c] && !sent[c]) begin
        credit_count_q[c] <= credit_count_q[c] + 1'b1;
      end else if (!credit_in_q[c] && sent[c]) begin
        credit_count_q[c] <= credit_count_q[c] - 1'b1;
      end
    end
  end

  // Link output register
  always_ff @(posedge clk) begin
    if (rst) begin
      link_out_valid <= 1'b0;
    end else begin
      link_out_valid <= send_request || send_response;
    end
  end

  always_ff @(posedge clk) begin
    link_out_flit <= send_response ? rsp_flit : req_flit;
  end

  // --------------------------------------------------------------------------
  // Inbound
  // --------------------------------------------------------------------------

  logic              link_in_valid_q;
  logic [FLIT_W-1:0] link_in_flit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_in_valid_q <= 1'b0;
    end else begin
      link_in_valid_q <= link_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_in_flit_q <= link_in_flit;
  end

  // Per-class FIFOs
  logic [1:0] push;
  logic [1:0] pop;
  logic [LINK_LEVEL_W-1:0] rsp_count;

  assign push[0] = link_in_valid_q && (link_in_flit_q[F_CLASS] == CLASS_REQ);
  assign push[1] = link_in_valid_q && (link_in_flit_q[F_CLASS] == CLASS_RSP);
  assign pop[0]  = in_req_pop;
  assign pop[1]  = in_rsp_pop;

  /* verilator lint_off PINCONNECTEMPTY */
  // Occupancy is implied by the credits, so the counts stay unused
  rae_fifo #(
    .WIDTH (FLIT_W),
    .DEPTH (LINK_FIFO_DEPTH)
  ) u_request_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (push[0]),
    .push_data (link_in_flit_q),
    .pop       (pop[0]),
    .pop_data  (in_req_flit),
    .not_empty (in_req_valid),
    .count     ()
  );

  rae_fifo #(
    .WIDTH (FLIT_W),
    .DEPTH (LINK_FIFO_DEPTH)
  ) u_response_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (push[1]),
    .push_data (link_in_flit_q),
    .pop       (pop[1]),
    .pop_data  (in_rsp_flit),
    .not_empty (in_rsp_valid),
    .count     (rsp_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Credits keep the sum within LINK_FIFO_DEPTH
  assign in_rsp_level = rsp_count + LINK_LEVEL_W'(push[1]);

  // Credit return, the initial grant included
  logic                granted_q;
  logic [CREDIT_W-1:0] owed_q [2];
  logic [1:0]          emit;

  always_ff @(posedge clk) begin
    if (rst) begin
      granted_q <= 1'b0;
    end else if (enable) begin
      granted_q <= 1'b1;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_return
    assign emit[c] = (owed_q[c] != '0) || pop[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        owed_q[c] <= '0;
      end else if (enable && !granted_q) begin
        owed_q[c] <= GRANT;
      end else if (owed_q[c] != '0 && !pop[c]) begin
        owed_q[c] <= owed_q[c] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_in_credit <= '0;
    end else begin
      link_in_credit <= emit;
    end
  end

endmodule
