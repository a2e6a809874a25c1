// ----------------------------------------------------------------------------
// rae_match_array.sv
// Destination and block match over valid entries
// ----------------------------------------------------------------------------

module rae_match_array
  import rae_pkg::*;
#(
  parameter int TABLE_DEPTH = 64
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   key_load,
  input  logic [TILE_W-1:0]      key_tile,
  input  logic [7:0]             key_block,

  input  logic                   set_entry,
  input  logic [TAG_W-1:0]       set_index,
  input  logic [TABLE_DEPTH-1:0] clear_mask,

  output logic                   hit_any
);

  localparam int HALF = TABLE_DEPTH / 2;

  // Key copies, one per half of the array, so that each drives half the fanout.
  // The high copy is stored inverted, so synthesis cannot merge the two copies.
  logic [TILE_W-1:0] key_tile_low_q;
  logic [7:0]        key_block_low_q;
  logic [TILE_W-1:0] key_tile_high_n_q;
  logic [7:0]        key_block_high_n_q;

  always_ff @(posedge clk) begin
    if (key_load) begin
      key_tile_low_q     <= key_tile;
      key_block_low_q    <= key_block;
      key_tile_high_n_q  <= ~key_tile;
      key_block_high_n_q <= ~key_block;
    end
  end

  // Entries
  logic [TABLE_DEPTH-1:0] valid_q;
  logic [TILE_W-1:0]      tile_q  [TABLE_DEPTH];
  logic [7:0]             block_q [TABLE_DEPTH];
  logic [TABLE_DEPTH-1:0] hit_q;

  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : g_entry
    logic select;
    logic [TILE_W-1:0] compare_tile;
    logic [7:0]        compare_block;

    assign select = set_entry && (set_index == TAG_W'(i));

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q[i] <= 1'b0;
      end else if (select) begin
        valid_q[i] <= 1'b1;
      end else if (clear_mask[i]) begin
        valid_q[i] <= 1'b0;
      end
    end

    // Stored from the low key copy, which still holds the issuing request
    always_ff @(posedge clk) begin
      if (select) begin
        tile_q[i]  <= key_tile_low_q;
        block_q[i] <= key_block_low_q;
      end
    end

    if (i < HALF) begin : g_low
      assign compare_tile  = key_tile_low_q;
      assign compare_block = key_block_low_q;
    end else begin : g_high
      assign compare_tile  = ~key_tile_high_n_q;
      assign compare_block = ~key_block_high_n_q;
    end

    // Compare stage
    always_ff @(posedge clk) begin
      if (rst) begin
        hit_q[i] <= 1'b0;
      end else begin
        hit_q[i] <= valid_q[i] && (tile_q[i] == compare_tile) && (block_q[i] == compare_block);
      end
    end
  end

  // Reduce stage
  assign hit_any = |hit_q;

endmodule
