// ----------------------------------------------------------------------------
// top_layer.v
// Two feed-throughs across one engine, for the global router's layer test
// ----------------------------------------------------------------------------

module top_layer (
  input  wire a,
  output wire b,
  input  wire c,
  output wire d
);
  assign b = a;
  assign d = c;
endmodule
