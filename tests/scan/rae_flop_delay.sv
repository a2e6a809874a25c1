// ----------------------------------------------------------------------------
// rae_flop_delay.sv
// Kit flop models with a clock-to-output delay
// ----------------------------------------------------------------------------

// The kit's models switch in zero time. Once a netlist has clock buffers,
// a flop whose clock arrives a few delta cycles late would take its
// neighbour's new value, so each flop output here is delayed by 20 ps.

`timescale 1ns/1ps

module SDFHx1_with_delay (output wire QN, input wire D, input wire SE, input wire SI, input wire CLK);
  wire state;
  SDFHx1_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = state;
endmodule

module SDFHx2_with_delay (output wire QN, input wire D, input wire SE, input wire SI, input wire CLK);
  wire state;
  SDFHx2_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = state;
endmodule

module SDFHx3_with_delay (output wire QN, input wire D, input wire SE, input wire SI, input wire CLK);
  wire state;
  SDFHx3_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = state;
endmodule

module SDFHx4_with_delay (output wire QN, input wire D, input wire SE, input wire SI, input wire CLK);
  wire state;
  SDFHx4_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = state;
endmodule

module DFFHQNx1_with_delay (output wire QN, input wire D, input wire CLK);
  wire state;
  DFFHQNx1_ASAP7_75t_R u_cell (.QN(state), .D(D), .CLK(CLK));
  assign #0.02 QN = state;
endmodule

module DFFHQNx2_with_delay (output wire QN, input wire D, input wire CLK);
  wire state;
  DFFHQNx2_ASAP7_75t_R u_cell (.QN(state), .D(D), .CLK(CLK));
  assign #0.02 QN = state;
endmodule

module DFFHQNx3_with_delay (output wire QN, input wire D, input wire CLK);
  wire state;
  DFFHQNx3_ASAP7_75t_R u_cell (.QN(state), .D(D), .CLK(CLK));
  assign #0.02 QN = state;
endmodule
