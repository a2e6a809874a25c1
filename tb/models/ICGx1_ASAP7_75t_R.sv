// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv
// Simulation model of the kit's integrated clock gate
// ----------------------------------------------------------------------------

// The kit's Verilog model is built on a user-defined primitive, which Verilator
// does not take. The latch is open while CLK is low.

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open_q;

  always_latch begin
    if (!CLK) open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule
