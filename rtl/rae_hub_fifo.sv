// ----------------------------------------------------------------------------
// rae_hub_fifo.sv
// Hub input FIFO with clock-gated entries
// ----------------------------------------------------------------------------

module rae_hub_fifo #(
  parameter int DEPTH   = 4,
  parameter int WIDTH   = 90,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write,
  input  logic [WIDTH-1:0]   write_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  logic [DEPTH-1:0]             write_pointer;
  logic [DEPTH-1:0]             read_pointer;
  logic [DEPTH-1:0]             entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0]  selected_entry;

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer  <= DEPTH'(1);
      count         <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      if (write && !pop) begin
        count      <= count + 1'b1;
        head_valid <= 1'b1;
      end else if (pop && !write) begin
        count      <= count - 1'b1;
        head_valid <= (count != COUNT_W'(1));
      end
    end
  end

  // Entries, one clock gate each
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [WIDTH-1:0] data;

    rae_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write & write_pointer[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      data <= write_data;
    end

    assign selected_entry[k] = data & {WIDTH{read_pointer[k]}};
  end

  // Head read
  always_comb begin
    head_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_data = head_data | selected_entry[k];
    end
  end

endmodule
