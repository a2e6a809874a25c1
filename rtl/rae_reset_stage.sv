// ----------------------------------------------------------------------------
// rae_reset_stage.sv
// Local register stage of the spine's reset
// ----------------------------------------------------------------------------

module rae_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

endmodule
