// ----------------------------------------------------------------------------
// rae_reset_sync.sv
// Reset synchronizer, assertion and release both clocked
// ----------------------------------------------------------------------------

// The flops have no asynchronous clear on purpose. The output is used as a
// synchronous reset, so an asynchronous assertion would reach the D inputs
// of running registers inside their setup and hold window.

module rae_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst_sync_n = stage3;

endmodule
