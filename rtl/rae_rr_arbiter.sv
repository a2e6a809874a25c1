// ----------------------------------------------------------------------------
// rae_rr_arbiter.sv
// Round-robin grant after the previous winner
// ----------------------------------------------------------------------------

module rae_rr_arbiter #(
  parameter int WIDTH = 9
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] last_grant,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic             masked_any;

  // Positions behind the previous winner
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      after_last[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        after_last[i] = after_last[i] | last_grant[j];
      end
    end
  end

  assign masked_request = request & after_last;
  assign masked_any     = |masked_request;

  // Lowest set bit of each vector
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      masked_grant[i] = masked_request[i];
      plain_grant[i]  = request[i];
      for (int j = 0; j < i; j++) begin
        masked_grant[i] = masked_grant[i] & ~masked_request[j];
        plain_grant[i]  = plain_grant[i] & ~request[j];
      end
    end
  end

  assign grant = masked_any ? masked_grant : plain_grant;

endmodule
