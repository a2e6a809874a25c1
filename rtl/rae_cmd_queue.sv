// ----------------------------------------------------------------------------
// rae_cmd_queue.sv
// In-order command queue, two-beat CAS merge
// ----------------------------------------------------------------------------

module rae_cmd_queue
  import rae_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   enable,

  input  logic                   core_cmd_valid,
  output logic                   core_cmd_ready,
  // Bits 63:50 of a command are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CMD_W-1:0]       core_cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                   out_valid,
  output logic [CMD_ENTRY_W-1:0] out_entry,
  input  logic                   out_pop
);

  localparam int PTR_W   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [PTR_W-1:0]   LAST = PTR_W'(DEPTH - 1);
  localparam logic [COUNT_W-1:0] FULL = COUNT_W'(DEPTH);

  // Entry layout: command word, operand, CAS compare value
  logic [Q_COMPARE_LO-1:0] beat_storage [DEPTH];
  logic [63:0]             compare_storage [DEPTH];
  logic [PTR_W-1:0]   write_ptr_q;
  logic [PTR_W-1:0]   read_ptr_q;
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_next;
  logic               second_beat_q;
  logic               ready_q;
  logic               accept;
  logic               first_is_cas;
  logic               complete;

  assign accept       = core_cmd_valid && ready_q;
  assign first_is_cas = core_cmd_data[C_OP_LO +: 4] == OP_CAS;
  assign complete     = accept && (second_beat_q || !first_is_cas);

  // Storage, no reset
  always_ff @(posedge clk) begin
    if (accept && !second_beat_q) begin
      beat_storage[write_ptr_q] <= {core_cmd_data[C_OPERAND_LO +: 64], core_cmd_data[Q_OPERAND_LO-1:0]};
    end
    if (accept && second_beat_q) begin
      compare_storage[write_ptr_q] <= core_cmd_data[C_OPERAND_LO +: 64];
    end
  end

  // Pointers and the CAS beat flag
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q   <= '0;
      read_ptr_q    <= '0;
      count_q       <= '0;
      second_beat_q <= 1'b0;
    end else begin
      if (accept) begin
        second_beat_q <= !second_beat_q && first_is_cas;
      end
      if (complete) begin
        write_ptr_q <= (write_ptr_q == LAST) ? '0 : write_ptr_q + 1'b1;
      end
      if (out_pop) begin
        read_ptr_q <= (read_ptr_q == LAST) ? '0 : read_ptr_q + 1'b1;
      end
      count_q <= count_next;
    end
  end

  always_comb begin
    count_next = count_q;
    if (complete && !out_pop) begin
      count_next = count_q + 1'b1;
    end else if (out_pop && !complete) begin
      count_next = count_q - 1'b1;
    end
  end

  // The entry at the write pointer stays free for the second CAS beat
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable && (count_next != FULL);
    end
  end

  assign core_cmd_ready = ready_q;
  assign out_valid      = (count_q != '0);
  assign out_entry      = {compare_storage[read_ptr_q], beat_storage[read_ptr_q]};

endmodule
