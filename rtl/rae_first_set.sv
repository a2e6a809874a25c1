// ----------------------------------------------------------------------------
// rae_first_set.sv
// Index of the lowest set bit
// ----------------------------------------------------------------------------

module rae_first_set #(
  parameter int WIDTH   = 64,
  parameter int INDEX_W = 6
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  // Isolate the lowest set bit, then encode it with one OR tree per bit
  logic [WIDTH-1:0] lowest;

  assign lowest = bits & (~bits + 1'b1);
  assign found  = |bits;

  for (genvar j = 0; j < INDEX_W; j++) begin : g_bit
    logic [WIDTH-1:0] mask;
    for (genvar i = 0; i < WIDTH; i++) begin : g_mask
      assign mask[i] = ((i >> j) % 2) == 1;
    end
    assign index[j] = |(lowest & mask);
  end

endmodule
