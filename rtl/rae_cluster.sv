// ----------------------------------------------------------------------------
// rae_cluster.sv
// Remote-access cluster top: engines, hub, ports
// ----------------------------------------------------------------------------

module rae_cluster (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          apb_pclk,
  input  logic          apb_presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  output logic          net_out_valid,
  output logic [79:0]   net_out_flit,
  input  logic [1:0]    net_out_credit,
  input  logic          net_in_valid,
  input  logic [79:0]   net_in_flit,
  output logic [1:0]    net_in_credit,
  output logic          net_cluster_up,
  input  logic          net_router_up,

  input  logic [7:0]    core_cmd_valid,
  output logic [7:0]    core_cmd_ready,
  input  logic [1023:0] core_cmd_data,
  output logic [7:0]    core_cpl_valid,
  input  logic [7:0]    core_cpl_ready,
  output logic [639:0]  core_cpl_data,
  input  logic [7:0]    core_ls_valid,
  output logic [7:0]    core_ls_ready,
  input  logic [7:0]    core_ls_write,
  input  logic [79:0]   core_ls_addr,
  input  logic [1023:0] core_ls_wdata,
  input  logic [127:0]  core_ls_wstrb,
  output logic [7:0]    core_ls_rvalid,
  output logic [1023:0] core_ls_rdata,

  input  logic          scan_en,
  input  logic [36:0]   scan_in,
  output logic [36:0]   scan_out
);

  logic                spine_rst_n;

  logic [4:0]          cluster_id;
  logic [1:0]          generation;
  logic                timeout_tick;
  logic [7:0]          engine_ready;
  logic [7:0]          engine_started;
  logic                configured;
  logic [7:0]          engine_stale_drop;

  logic [8:0]          hub_in_valid;
  logic [8:0][79:0]    hub_in_flit;
  logic [7:0][1:0]     hub_in_credit;
  logic [1:0][3:0]     network_count;
  logic [8:0]          hub_out_valid;
  logic [8:0][79:0]    hub_out_flit;
  logic [8:0][1:0]     hub_out_credit;
  logic                link_up;
  logic                router_up;
  logic                network_drop;
  logic                unused_scan_in;

  // ==========================================================================
  // Spine reset
  // ==========================================================================

  rae_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .rst_sync_n (spine_rst_n)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  for (genvar e = 0; e < 8; e++) begin : g_engine
    rae_engine u_engine (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .scan_in          (scan_in[4*e +: 4]),
      .scan_out         (scan_out[4*e +: 4]),
      .cfg_tile_id      ({cluster_id, 3'(e)}),
      .cfg_generation   (generation),
      .cfg_timeout_tick (timeout_tick),
      .cfg_stale_drop   (engine_stale_drop[e]),
      .cfg_ready        (engine_ready[e]),
      .core_cmd_valid   (core_cmd_valid[e]),
      .core_cmd_ready   (core_cmd_ready[e]),
      .core_cmd_data    (core_cmd_data[128*e +: 128]),
      .core_cpl_valid   (core_cpl_valid[e]),
      .core_cpl_ready   (core_cpl_ready[e]),
      .core_cpl_data    (core_cpl_data[80*e +: 80]),
      .core_ls_valid    (core_ls_valid[e]),
      .core_ls_ready    (core_ls_ready[e]),
      .core_ls_write    (core_ls_write[e]),
      .core_ls_addr     (core_ls_addr[10*e +: 10]),
      .core_ls_wdata    (core_ls_wdata[128*e +: 128]),
      .core_ls_wstrb    (core_ls_wstrb[16*e +: 16]),
      .core_ls_rvalid   (core_ls_rvalid[e]),
      .core_ls_rdata    (core_ls_rdata[128*e +: 128]),
      .link_out_valid   (hub_in_valid[e]),
      .link_out_flit    (hub_in_flit[e]),
      .link_out_credit  (hub_in_credit[e]),
      .link_in_valid    (hub_out_valid[e]),
      .link_in_flit     (hub_out_flit[e]),
      .link_in_credit   (hub_out_credit[e])
    );
  end

  // Spine chains are stitched after synthesis
  assign scan_out[36:32] = '0;
  assign unused_scan_in  = ^scan_in[36:32];

  // ==========================================================================
  // Hub
  // ==========================================================================

  rae_hub u_hub (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .scan_en         (scan_en),
    .cluster_id      (cluster_id),
    .engine_started  (engine_started),
    .in_valid        (hub_in_valid),
    .in_flit         (hub_in_flit),
    .in_credit       (hub_in_credit),
    .network_count   (network_count),
    .out_valid       (hub_out_valid),
    .out_flit        (hub_out_flit),
    .out_credit      (hub_out_credit),
    .network_link_up (link_up),
    .network_drop    (network_drop)
  );

  // ==========================================================================
  // Network port
  // ==========================================================================

  rae_net_port u_net_port (
    .clk            (clk),
    .rst_n          (spine_rst_n),
    .cluster_ready  (configured),
    .net_out_valid  (net_out_valid),
    .net_out_flit   (net_out_flit),
    .net_out_credit (net_out_credit),
    .net_in_valid   (net_in_valid),
    .net_in_flit    (net_in_flit),
    .net_in_credit  (net_in_credit),
    .net_cluster_up (net_cluster_up),
    .net_router_up  (net_router_up),
    .hub_out_valid  (hub_out_valid[8]),
    .hub_out_flit   (hub_out_flit[8]),
    .hub_out_credit (hub_out_credit[8]),
    .hub_in_valid   (hub_in_valid[8]),
    .hub_in_flit    (hub_in_flit[8]),
    .hub_in_count   (network_count),
    .link_up        (link_up),
    .router_up      (router_up)
  );

  // ==========================================================================
  // APB registers
  // ==========================================================================

  rae_apb_regs u_apb (
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .cluster_up        (net_cluster_up),
    .router_up         (router_up),
    .engine_stale_drop (engine_stale_drop),
    .network_drop      (network_drop),
    .cluster_id        (cluster_id),
    .generation        (generation),
    .timeout_tick      (timeout_tick),
    .engine_ready      (engine_ready),
    .engine_started    (engine_started),
    .configured        (configured)
  );

endmodule
