// ----------------------------------------------------------------------------
// rae_hub_select.sv
// Two-way select for a late control signal of the hub
// ----------------------------------------------------------------------------

// Synthesis maps each module of the hub on its own and takes every input of
// a module as arriving early. A select that arrives late, such as an input
// FIFO's pop, stays the last gate ahead of its registers when it has a
// module of its own, instead of being merged into the logic of its outcomes.
module rae_hub_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_set,
  input  logic [WIDTH-1:0] when_clear,
  output logic [WIDTH-1:0] selected
);

  assign selected = select ? when_set : when_clear;

endmodule
