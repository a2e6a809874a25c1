// ----------------------------------------------------------------------------
// rae_local_store.sv
// Four local-store banks, bank = line[1:0]
// ----------------------------------------------------------------------------

module rae_local_store
  import rae_pkg::*;
(
  input  logic                         clk,
  input  logic [BANKS-1:0]             bank_enable,
  input  logic [BANKS-1:0]             bank_write,
  input  logic [BANKS-1:0][ROW_W-1:0]  bank_row,
  input  logic [BANKS-1:0][LINE_W-1:0] bank_wdata,
  input  logic [BANKS-1:0]             bank_rmw_write,
  input  logic [LINE_W-1:0]            rmw_result,
  output logic [BANKS-1:0][LINE_W-1:0] bank_rdata
);

  // Read-modify-write data comes straight from the atomic result register
  logic [BANKS-1:0][LINE_W-1:0] wdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_wdata
    assign wdata[b] = bank_rmw_write[b] ? rmw_result : bank_wdata[b];
  end

  rae_sram_256x128 u_bank0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_row[0]),
    .wdata  (wdata[0]),
    .rdata  (bank_rdata[0])
  );

  rae_sram_256x128 u_bank1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_row[1]),
    .wdata  (wdata[1]),
    .rdata  (bank_rdata[1])
  );

  rae_sram_256x128 u_bank2 (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_row[2]),
    .wdata  (wdata[2]),
    .rdata  (bank_rdata[2])
  );

  rae_sram_256x128 u_bank3 (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .addr   (bank_row[3]),
    .wdata  (wdata[3]),
    .rdata  (bank_rdata[3])
  );

endmodule
