// ----------------------------------------------------------------------------
// rae_fifo.sv
// Register FIFO with fall-through output
// ----------------------------------------------------------------------------

module rae_fifo #(
  parameter int WIDTH   = 8,
  parameter int DEPTH   = 4,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   pop_data,
  output logic               not_empty,
  output logic [COUNT_W-1:0] count
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [PTR_W-1:0] LAST = PTR_W'(DEPTH - 1);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PTR_W-1:0] write_ptr_q;
  logic [PTR_W-1:0] read_ptr_q;
  logic [COUNT_W-1:0] count_q;

  // Storage, no reset
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_ptr_q] <= push_data;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == LAST) ? '0 : write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= (read_ptr_q == LAST) ? '0 : read_ptr_q + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  assign pop_data  = storage[read_ptr_q];
  assign not_empty = (count_q != '0);
  assign count     = count_q;

endmodule
