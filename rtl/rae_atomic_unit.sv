// ----------------------------------------------------------------------------
// rae_atomic_unit.sv
// Read-modify-write pipeline with line forwarding
// ----------------------------------------------------------------------------

module rae_atomic_unit
  import rae_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // Incoming atomic from the target decoder
  input  logic                        atomic_valid,
  input  logic [3:0]                  atomic_op,
  input  logic [LS_ADDR_W-1:0]        atomic_line,
  input  logic                        atomic_word,
  input  logic [63:0]                 atomic_operand,
  input  logic [63:0]                 atomic_compare,

  // Read request to the arbiter, the write follows two cycles after the grant
  output logic                        rmw_req,
  output logic [LS_ADDR_W-1:0]        rmw_line,
  input  logic                        rmw_gnt,

  // Partial core write started by the arbiter
  input  logic                        partial_start,
  input  logic [LS_ADDR_W-1:0]        partial_line,
  input  logic [LINE_W-1:0]           partial_wdata,
  input  logic [15:0]                 partial_wstrb,

  input  logic [BANKS-1:0][LINE_W-1:0] bank_rdata,
  output logic [LINE_W-1:0]           result,

  // Old values for the response packets
  output logic                        value_valid,
  output logic [63:0]                 value_data,
  input  logic                        value_pop
);

  localparam int VALUE_DEPTH = 4;
  localparam int VALUE_CNT_W = 3;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic [VALUE_CNT_W-1:0] value_count;
  logic [VALUE_CNT_W-1:0] in_flight;
  logic                   middle_valid_q;
  logic                   middle_partial_q;
  logic [3:0]             middle_op_q;
  logic [LS_ADDR_W-1:0]   middle_line_q;
  logic                   middle_word_q;
  logic [63:0]            middle_low_q;
  logic [63:0]            middle_high_q;
  logic [15:0]            middle_strb_q;
  logic                   alu_valid_q;
  logic                   alu_partial_q;
  logic [3:0]             alu_op_q;
  logic [LS_ADDR_W-1:0]   alu_line_q;
  logic                   alu_word_q;
  logic [63:0]            alu_low_q;
  logic [63:0]            alu_high_q;
  logic [15:0]            alu_strb_q;
  logic [BANKS:0]         alu_source_q;
  logic [LINE_W-1:0]      result_q;

  // Every atomic in the pipeline has a value slot waiting for it
  assign in_flight = VALUE_CNT_W'(middle_valid_q && !middle_partial_q)
                     + VALUE_CNT_W'(alu_valid_q && !alu_partial_q);
  assign rmw_req   = atomic_valid && ((value_count + in_flight) < VALUE_CNT_W'(VALUE_DEPTH));
  assign rmw_line  = atomic_line;

  // Stage while the bank reads
  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid_q <= 1'b0;
    end else begin
      middle_valid_q <= rmw_gnt || partial_start;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_start) begin
      middle_partial_q <= 1'b1;
      middle_op_q      <= OP_PUT;
      middle_line_q    <= partial_line;
      middle_word_q    <= 1'b0;
      middle_low_q     <= partial_wdata[63:0];
      middle_high_q    <= partial_wdata[127:64];
      middle_strb_q    <= partial_wstrb;
    end else begin
      middle_partial_q <= 1'b0;
      middle_op_q      <= atomic_op;
      middle_line_q    <= atomic_line;
      middle_word_q    <= atomic_word;
      middle_low_q     <= atomic_operand;
      middle_high_q    <= atomic_compare;
      middle_strb_q    <= '0;
    end
  end

  // Forward when the previous read-modify-write hits the same bank row,
  // because its write reaches the bank only after this read.
  logic            forward;
  logic [BANKS:0]  source;

  assign forward = middle_valid_q && alu_valid_q && (middle_line_q == alu_line_q);

  for (genvar b = 0; b < BANKS; b++) begin : g_source
    assign source[b] = !forward && (middle_line_q[1:0] == b[1:0]);
  end

  assign source[BANKS] = forward;

  // ALU stage
  always_ff @(posedge clk) begin
    if (rst) begin
      alu_valid_q <= 1'b0;
    end else begin
      alu_valid_q <= middle_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    alu_partial_q <= middle_partial_q;
    alu_op_q      <= middle_op_q;
    alu_line_q    <= middle_line_q;
    alu_word_q    <= middle_word_q;
    alu_low_q     <= middle_low_q;
    alu_high_q    <= middle_high_q;
    alu_strb_q    <= middle_strb_q;
    alu_source_q  <= source;
  end

  // --------------------------------------------------------------------------
  // ALU: one adder per word, so the word select sits after the adder
  // --------------------------------------------------------------------------

  logic [LINE_W-1:0] line_in;
  logic [LINE_W-1:0] line_out;
  logic [63:0]       old_value;

  always_comb begin
    line_in = alu_source_q[BANKS] ? result_q : '0;
    for (int b = 0; b < BANKS; b++) begin
      line_in = line_in | (alu_source_q[b] ? bank_rdata[b] : '0);
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_word
    logic [63:0] old_word;
    logic [63:0] sum;
    logic        equal;
    logic [63:0] merged;
    logic [63:0] updated;
    logic        target;

    assign old_word = line_in[64 * w +: 64];
    assign sum      = old_word + alu_low_q;
    assign equal    = old_word == alu_high_q;
    assign target   = alu_word_q == w[0];

    for (genvar j = 0; j < 8; j++) begin : g_byte
      logic [7:0] wdata_byte;
      if (w == 0) begin : g_low
        assign wdata_byte = alu_low_q[8 * j +: 8];
      end else begin : g_high
        assign wdata_byte = alu_high_q[8 * j +: 8];
      end
      assign merged[8 * j +: 8] = alu_strb_q[8 * w + j] ? wdata_byte : old_word[8 * j +: 8];
    end

    always_comb begin
      updated = old_word;
      if (alu_partial_q) begin
        updated = merged;
      end else if (target) begin
        case (alu_op_q)
          OP_FAA:  updated = sum;
          OP_SWAP: updated = alu_low_q;
          OP_CAS:  updated = equal ? alu_low_q : old_word;
          default: updated = old_word;
        endcase
      end
    end

    assign line_out[64 * w +: 64] = updated;
  end

  assign old_value = alu_word_q ? line_in[127:64] : line_in[63:0];

  // Result register, also the write data of the bank write two cycles after the read
  always_ff @(posedge clk) begin
    if (alu_valid_q) begin
      result_q <= line_out;
    end
  end

  assign result = result_q;

  // --------------------------------------------------------------------------
  // Old values
  // --------------------------------------------------------------------------

  rae_fifo #(
    .WIDTH (64),
    .DEPTH (VALUE_DEPTH)
  ) u_values (
    .clk       (clk),
    .rst       (rst),
    .push      (alu_valid_q && !alu_partial_q),
    .push_data (old_value),
    .pop       (value_pop),
    .pop_data  (value_data),
    .not_empty (value_valid),
    .count     (value_count)
  );

endmodule
