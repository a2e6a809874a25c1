// ----------------------------------------------------------------------------
// rae_engine.sv
// Remote-access engine partition
// ----------------------------------------------------------------------------

module rae_engine
  import rae_pkg::*;
#(
  parameter int TABLE_DEPTH = 48
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  input  logic [TILE_W-1:0]    cfg_tile_id,
  input  logic [GEN_W-1:0]     cfg_generation,
  input  logic                 cfg_timeout_tick,
  output logic                 cfg_stale_drop,
  input  logic                 cfg_ready,

  input  logic                 core_cmd_valid,
  output logic                 core_cmd_ready,
  input  logic [CMD_W-1:0]     core_cmd_data,
  output logic                 core_cpl_valid,
  input  logic                 core_cpl_ready,
  output logic [CPL_W-1:0]     core_cpl_data,

  input  logic                 core_ls_valid,
  output logic                 core_ls_ready,
  input  logic                 core_ls_write,
  input  logic [LS_ADDR_W-1:0] core_ls_addr,
  input  logic [LINE_W-1:0]    core_ls_wdata,
  input  logic [15:0]          core_ls_wstrb,
  output logic                 core_ls_rvalid,
  output logic [LINE_W-1:0]    core_ls_rdata,

  output logic                 link_out_valid,
  output logic [FLIT_W-1:0]    link_out_flit,
  input  logic [1:0]           link_out_credit,
  input  logic                 link_in_valid,
  input  logic [FLIT_W-1:0]    link_in_flit,
  output logic [1:0]           link_in_credit
);

  // --------------------------------------------------------------------------
  // Reset and configuration inputs
  // --------------------------------------------------------------------------

  logic rst_sync_n;
  logic rst;
  logic              ready_q;
  logic              tick_q;
  logic [TILE_W-1:0] tile_id_q;
  logic [GEN_W-1:0]  generation_q;

  rae_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  assign rst = !rst_sync_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      tick_q  <= 1'b0;
    end else begin
      ready_q <= cfg_ready;
      tick_q  <= cfg_timeout_tick;
    end
  end

  // The tile id and generation are registered with cfg_ready, so that the
  // run from the APB block and the logic behind them take a cycle each
  always_ff @(posedge clk) begin
    tile_id_q    <= cfg_tile_id;
    generation_q <= cfg_generation;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

  /* verilator lint_off UNUSEDSIGNAL */
  // Read only by the scan insertion of the flow
  logic unused_scan;
  assign unused_scan = scan_en ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  logic                         cmd_valid;
  logic [CMD_ENTRY_W-1:0]       cmd_entry;
  logic                         cmd_pop;

  logic                         request_busy;
  logic                         issue_valid;
  logic [3:0]                   issue_op;
  logic [TILE_W-1:0]            issue_dest;
  logic [TAG_W-1:0]             issue_tag;
  logic [RADDR_W-1:0]           issue_raddr;
  logic [1:0]                   issue_lines;
  logic [LS_ADDR_W-1:0]         issue_laddr;
  logic [63:0]                  issue_operand;
  logic [63:0]                  issue_compare;

  logic                         req_valid;
  logic [FLIT_W-1:0]            req_flit;
  logic                         req_taken;
  logic                         rsp_valid;
  logic [FLIT_W-1:0]            rsp_flit;
  logic                         rsp_taken;
  logic                         in_req_valid;
  logic [FLIT_W-1:0]            in_req_flit;
  logic                         in_req_pop;
  logic                         in_rsp_valid;
  logic [FLIT_W-1:0]            in_rsp_flit;
  logic                         in_rsp_pop;
  logic [LINK_LEVEL_W-1:0]      in_rsp_level;

  logic                         sink_req;
  logic [LS_ADDR_W-1:0]         sink_line;
  logic [LINE_W-1:0]            sink_data;
  logic                         sink_gnt;
  logic                         target_req;
  logic [LS_ADDR_W-1:0]         target_line;
  logic [LINE_W-1:0]            target_data;
  logic                         target_gnt;
  logic                         read_req;
  logic [LS_ADDR_W-1:0]         read_line;
  logic                         read_gnt;

  logic                         atomic_valid;
  logic [3:0]                   atomic_op;
  logic [LS_ADDR_W-1:0]         atomic_line;
  logic                         atomic_word;
  logic [63:0]                  atomic_operand;
  logic [63:0]                  atomic_compare;
  logic                         rmw_req;
  logic [LS_ADDR_W-1:0]         rmw_line;
  logic                         rmw_gnt;
  logic                         partial_start;
  logic [LS_ADDR_W-1:0]         partial_line;
  logic [LINE_W-1:0]            partial_wdata;
  logic [15:0]                  partial_wstrb;
  logic [LINE_W-1:0]            rmw_result;
  logic                         value_valid;
  logic [63:0]                  value_data;
  logic                         value_pop;

  logic                         descriptor_valid;
  logic [1:0]                   descriptor_kind;
  logic [TILE_W-1:0]            descriptor_dest;
  logic [TAG_W-1:0]             descriptor_tag;
  logic [GEN_W-1:0]             descriptor_gen;
  logic [LS_ADDR_W-1:0]         descriptor_line;
  logic [1:0]                   descriptor_lines;
  logic                         descriptor_pop;

  logic [BANKS-1:0]             bank_enable;
  logic [BANKS-1:0]             bank_write;
  logic [BANKS-1:0][ROW_W-1:0]  bank_row;
  logic [BANKS-1:0][LINE_W-1:0] bank_wdata;
  logic [BANKS-1:0]             bank_rmw_write;
  logic [BANKS-1:0][LINE_W-1:0] bank_rdata;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  rae_cmd_queue u_cmd_queue (
    .clk            (clk),
    .rst            (rst),
    .enable         (ready_q),
    .core_cmd_valid (core_cmd_valid),
    .core_cmd_ready (core_cmd_ready),
    .core_cmd_data  (core_cmd_data),
    .out_valid      (cmd_valid),
    .out_entry      (cmd_entry),
    .out_pop        (cmd_pop)
  );

  rae_tracker #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_tracker (
    .clk            (clk),
    .rst            (rst),
    .cfg_generation (generation_q),
    .timeout_tick   (tick_q),
    .cfg_stale_drop (cfg_stale_drop),
    .cmd_valid      (cmd_valid),
    .cmd_entry      (cmd_entry),
    .cmd_pop        (cmd_pop),
    .request_busy   (request_busy),
    .request_sent   (req_valid && req_taken && req_flit[F_HEAD]),
    .issue_valid    (issue_valid),
    .issue_op       (issue_op),
    .issue_dest     (issue_dest),
    .issue_tag      (issue_tag),
    .issue_raddr    (issue_raddr),
    .issue_lines    (issue_lines),
    .issue_laddr    (issue_laddr),
    .issue_operand  (issue_operand),
    .issue_compare  (issue_compare),
    .rsp_valid      (in_rsp_valid),
    .rsp_flit       (in_rsp_flit),
    .rsp_pop        (in_rsp_pop),
    .rsp_level      (in_rsp_level),
    .write_req      (sink_req),
    .write_line     (sink_line),
    .write_data     (sink_data),
    .write_gnt      (sink_gnt),
    .core_cpl_valid (core_cpl_valid),
    .core_cpl_ready (core_cpl_ready),
    .core_cpl_data  (core_cpl_data)
  );

  rae_packetizer u_packetizer (
    .clk              (clk),
    .rst              (rst),
    .cfg_tile_id      (tile_id_q),
    .cfg_generation   (generation_q),
    .request_busy     (request_busy),
    .issue_valid      (issue_valid),
    .issue_op         (issue_op),
    .issue_dest       (issue_dest),
    .issue_tag        (issue_tag),
    .issue_raddr      (issue_raddr),
    .issue_lines      (issue_lines),
    .issue_laddr      (issue_laddr),
    .issue_operand    (issue_operand),
    .issue_compare    (issue_compare),
    .descriptor_valid (descriptor_valid),
    .descriptor_kind  (descriptor_kind),
    .descriptor_dest  (descriptor_dest),
    .descriptor_tag   (descriptor_tag),
    .descriptor_gen   (descriptor_gen),
    .descriptor_line  (descriptor_line),
    .descriptor_lines (descriptor_lines),
    .descriptor_pop   (descriptor_pop),
    .value_valid      (value_valid),
    .value_data       (value_data),
    .value_pop        (value_pop),
    .read_req         (read_req),
    .read_line        (read_line),
    .read_gnt         (read_gnt),
    .bank_rdata       (bank_rdata),
    .req_valid        (req_valid),
    .req_flit         (req_flit),
    .req_taken        (req_taken),
    .rsp_valid        (rsp_valid),
    .rsp_flit         (rsp_flit),
    .rsp_taken        (rsp_taken)
  );

  rae_target u_target (
    .clk              (clk),
    .rst              (rst),
    .request_valid    (in_req_valid),
    .request_flit     (in_req_flit),
    .request_pop      (in_req_pop),
    .write_req        (target_req),
    .write_line       (target_line),
    .write_data       (target_data),
    .write_gnt        (target_gnt),
    .atomic_valid     (atomic_valid),
    .atomic_op        (atomic_op),
    .atomic_line      (atomic_line),
    .atomic_word      (atomic_word),
    .atomic_operand   (atomic_operand),
    .atomic_compare   (atomic_compare),
    .atomic_gnt       (rmw_gnt),
    .descriptor_valid (descriptor_valid),
    .descriptor_kind  (descriptor_kind),
    .descriptor_dest  (descriptor_dest),
    .descriptor_tag   (descriptor_tag),
    .descriptor_gen   (descriptor_gen),
    .descriptor_line  (descriptor_line),
    .descriptor_lines (descriptor_lines),
    .descriptor_pop   (descriptor_pop)
  );

  rae_atomic_unit u_atomic (
    .clk            (clk),
    .rst            (rst),
    .atomic_valid   (atomic_valid),
    .atomic_op      (atomic_op),
    .atomic_line    (atomic_line),
    .atomic_word    (atomic_word),
    .atomic_operand (atomic_operand),
    .atomic_compare (atomic_compare),
    .rmw_req        (rmw_req),
    .rmw_line       (rmw_line),
    .rmw_gnt        (rmw_gnt),
    .partial_start  (partial_start),
    .partial_line   (partial_line),
    .partial_wdata  (partial_wdata),
    .partial_wstrb  (partial_wstrb),
    .bank_rdata     (bank_rdata),
    .result         (rmw_result),
    .value_valid    (value_valid),
    .value_data     (value_data),
    .value_pop      (value_pop)
  );

  rae_ls_arbiter u_ls_arbiter (
    .clk            (clk),
    .rst            (rst),
    .core_ls_valid  (core_ls_valid),
    .core_ls_ready  (core_ls_ready),
    .core_ls_write  (core_ls_write),
    .core_ls_addr   (core_ls_addr),
    .core_ls_wdata  (core_ls_wdata),
    .core_ls_wstrb  (core_ls_wstrb),
    .core_ls_rvalid (core_ls_rvalid),
    .core_ls_rdata  (core_ls_rdata),
    .rmw_req        (rmw_req),
    .rmw_line       (rmw_line),
    .rmw_gnt        (rmw_gnt),
    .partial_start  (partial_start),
    .partial_line   (partial_line),
    .partial_wdata  (partial_wdata),
    .partial_wstrb  (partial_wstrb),
    .sink_req       (sink_req),
    .sink_line      (sink_line),
    .sink_data      (sink_data),
    .sink_gnt       (sink_gnt),
    .target_req     (target_req),
    .target_line    (target_line),
    .target_data    (target_data),
    .target_gnt     (target_gnt),
    .read_req       (read_req),
    .read_line      (read_line),
    .read_gnt       (read_gnt),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_row       (bank_row),
    .bank_wdata     (bank_wdata),
    .bank_rmw_write (bank_rmw_write),
    .bank_rdata     (bank_rdata)
  );

  rae_local_store u_local_store (
    .clk            (clk),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_row       (bank_row),
    .bank_wdata     (bank_wdata),
    .bank_rmw_write (bank_rmw_write),
    .rmw_result     (rmw_result),
    .bank_rdata     (bank_rdata)
  );

  rae_skid_buffer u_skid (
    .clk             (clk),
    .rst             (rst),
    .enable          (ready_q),
    .link_out_valid  (link_out_valid),
    .link_out_flit   (link_out_flit),
    .link_out_credit (link_out_credit),
    .link_in_valid   (link_in_valid),
    .link_in_flit    (link_in_flit),
    .link_in_credit  (link_in_credit),
    .req_valid       (req_valid),
    .req_flit        (req_flit),
    .req_taken       (req_taken),
    .rsp_valid       (rsp_valid),
    .rsp_flit        (rsp_flit),
    .rsp_taken       (rsp_taken),
    .in_req_valid    (in_req_valid),
    .in_req_flit     (in_req_flit),
    .in_req_pop      (in_req_pop),
    .in_rsp_valid    (in_rsp_valid),
    .in_rsp_flit     (in_rsp_flit),
    .in_rsp_pop      (in_rsp_pop),
    .in_rsp_level    (in_rsp_level)
  );

endmodule
