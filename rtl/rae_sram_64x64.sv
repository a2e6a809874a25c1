// ----------------------------------------------------------------------------
// rae_sram_64x64.sv
// Two-port table memory, 64 rows of 64 bits
// ----------------------------------------------------------------------------

module rae_sram_64x64 (
  input  logic        clk,
  input  logic        read,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  // Full-word writes only, so the bit mask is tied high.
  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
