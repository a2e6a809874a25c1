// ----------------------------------------------------------------------------
// fakeram_256x128.sv
// Simulation model of the local-store SRAM macro
// ----------------------------------------------------------------------------

// The kit's own model ORs write data into the array; this one replaces it.
// Read data is valid only in the cycle after an enabled access and is
// unknown otherwise, as on the macro.

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
