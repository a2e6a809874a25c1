// ----------------------------------------------------------------------------
// rae_apb_regs.sv
// APB register block and configuration crossing
// ----------------------------------------------------------------------------

module rae_apb_regs (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        cluster_up,
  input  logic        router_up,
  input  logic [7:0]  engine_stale_drop,
  input  logic        network_drop,

  output logic [4:0]  cluster_id,
  output logic [1:0]  generation,
  output logic        timeout_tick,
  output logic [7:0]  engine_ready,
  output logic [7:0]  engine_started,
  output logic        configured
);

  localparam logic [31:0] BLOCK_ID       = 32'h5241_4501;
  localparam logic [9:0]  REG_ID         = 10'd0;
  localparam logic [9:0]  REG_CLUSTER_ID = 10'd1;
  localparam logic [9:0]  REG_ENABLE     = 10'd2;
  localparam logic [9:0]  REG_TIMEOUT    = 10'd3;
  localparam logic [9:0]  REG_STATUS     = 10'd4;
  localparam logic [9:0]  REG_DROP_NET   = 10'd5;
  localparam logic [9:0]  REG_DROP_STALE = 10'd6;

  logic        apb_rst_n;
  logic        config_rst_n;
  logic        reset_note;
  logic        reset_note_sync;
  logic        reset_note_seen;
  logic        config_acknowledge;
  logic        config_acknowledge_sync;
  logic        poll_acknowledge;
  logic        poll_acknowledge_sync;
  logic        cluster_up_sync;
  logic        router_up_sync;

  logic        setup;
  logic        access;
  logic [9:0]  index;
  logic        error;
  logic [31:0] read_value;
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic        write_enable;
  logic        write_cluster_id;
  logic        write_enable_reg;
  logic        write_timeout;
  logic        write_drop_net;
  logic        write_drop_stale;
  logic [15:0] timeout_value;
  logic        unused_apb_bits;

  logic [4:0]  reg_cluster_id;
  logic [7:0]  reg_engine_enable;
  logic [15:0] reg_timeout;
  logic [1:0]  reg_generation;
  logic        reload_pending;
  logic        reload_done;
  logic        config_request;
  logic        config_start;
  logic [31:0] config_data;

  logic        poll_request;
  logic        poll_start;
  logic [1:0]  clear_toggle;
  logic [31:0] poll_data;
  logic [1:0]  poll_clears;
  logic [16:0] network_total;
  logic [16:0] stale_total;
  logic [15:0] shadow_network;
  logic [15:0] shadow_stale;

  // ==========================================================================
  // Reset and crossings into the APB domain
  // ==========================================================================

  rae_reset_sync u_reset_sync (
    .clk        (apb_pclk),
    .rst_in_n   (apb_presetn),
    .rst_sync_n (apb_rst_n)
  );

  rae_sync u_reset_note_sync (
    .clk      (apb_pclk),
    .async_in (reset_note),
    .sync_out (reset_note_sync)
  );

  rae_sync u_config_acknowledge_sync (
    .clk      (apb_pclk),
    .async_in (config_acknowledge),
    .sync_out (config_acknowledge_sync)
  );

  rae_sync u_poll_acknowledge_sync (
    .clk      (apb_pclk),
    .async_in (poll_acknowledge),
    .sync_out (poll_acknowledge_sync)
  );

  rae_sync u_cluster_up_sync (
    .clk      (apb_pclk),
    .async_in (cluster_up),
    .sync_out (cluster_up_sync)
  );

  rae_sync u_router_up_sync (
    .clk      (apb_pclk),
    .async_in (router_up),
    .sync_out (router_up_sync)
  );

  // ==========================================================================
  // APB access
  // ==========================================================================

  assign setup  = apb_psel & ~apb_penable;
  assign access = apb_psel & apb_penable;
  assign index  = apb_paddr[11:2];
  assign error  = (index > REG_DROP_STALE)
                | (index == REG_CLUSTER_ID & apb_pwrite & (reg_engine_enable != '0));

  assign reload_done = ~reset_note_sync & ~reload_pending & ~config_request & ~config_acknowledge_sync;

  always_comb begin
    case (index)
      REG_ID:         read_value = BLOCK_ID;
      REG_CLUSTER_ID: read_value = {27'd0, reg_cluster_id};
      REG_ENABLE:     read_value = {24'd0, reg_engine_enable};
      REG_TIMEOUT:    read_value = {16'd0, reg_timeout};
      REG_STATUS:     read_value = {26'd0, reg_generation, 1'b0, router_up_sync, cluster_up_sync, reload_done};
      REG_DROP_NET:   read_value = {16'd0, shadow_network};
      REG_DROP_STALE: read_value = {16'd0, shadow_stale};
      default:        read_value = '0;
    endcase
  end

  // Read data and error are registered in the setup phase. A transfer whose
  // setup falls in the reset is registered again in its wait states, the last
  // time at the edge that ends the reset.
  always_ff @(posedge apb_pclk) begin
    if (setup || (access && !apb_pready)) begin
      prdata_q  <= apb_pwrite ? 32'd0 : read_value;
      pslverr_q <= error;
    end else if (!apb_rst_n) begin
      prdata_q  <= '0;
      pslverr_q <= 1'b0;
    end else begin
      pslverr_q <= 1'b0;
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pslverr = pslverr_q;
  assign apb_pready  = apb_rst_n;

  assign write_enable     = access & apb_pwrite & ~pslverr_q;
  assign write_cluster_id = write_enable & (index == REG_CLUSTER_ID);
  assign write_enable_reg = write_enable & (index == REG_ENABLE);
  assign write_timeout    = write_enable & (index == REG_TIMEOUT);
  assign write_drop_net   = write_enable & (index == REG_DROP_NET);
  assign write_drop_stale = write_enable & (index == REG_DROP_STALE);
  assign timeout_value    = (apb_pwdata[15:0] < 16'd16) ? 16'd16 : apb_pwdata[15:0];
  assign unused_apb_bits  = ^{apb_paddr[1:0], apb_pwdata[31:16]};

  // ==========================================================================
  // Registers and reload
  // ==========================================================================

  // A rising reset note means the core domain has been reset. The generation
  // advances and a reload follows. An APB reset also ends in a reload, so the
  // core domain takes the reset values.
  assign config_start = reload_pending & ~config_request & ~config_acknowledge_sync;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      reg_cluster_id    <= '0;
      reg_engine_enable <= '0;
      reg_timeout       <= 16'd1024;
      reg_generation    <= '0;
      reset_note_seen   <= 1'b0;
      reload_pending    <= 1'b1;
      config_request    <= 1'b0;
    end else begin
      if (write_cluster_id) begin
        reg_cluster_id <= apb_pwdata[4:0];
      end
      if (write_enable_reg) begin
        reg_engine_enable <= apb_pwdata[7:0];
      end
      if (write_timeout) begin
        reg_timeout <= timeout_value;
      end

      reset_note_seen <= reset_note_sync;
      if (reset_note_sync && !reset_note_seen) begin
        reg_generation <= reg_generation + 1'b1;
      end

      reload_pending <= (reload_pending & ~config_start)
                      | write_cluster_id | write_enable_reg | write_timeout
                      | (reset_note_sync & ~reset_note_seen);

      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_sync) begin
        config_request <= 1'b0;
      end
    end
  end

  // Held source data, no reset so that an APB reset cannot change it under
  // a transfer in progress
  always_ff @(posedge apb_pclk) begin
    if (config_start) begin
      config_data <= {reset_note_seen, reg_generation, reg_timeout, reg_engine_enable, reg_cluster_id};
    end
  end

  // ==========================================================================
  // Counter poll
  // ==========================================================================

  // Each poll returns the drops counted in the core domain since the last
  // one, which are added here. A reply that was captured before the core
  // domain saw the latest clear is not taken for the cleared counter.
  assign poll_start    = ~poll_request & ~poll_acknowledge_sync;
  assign network_total = {1'b0, shadow_network} + {1'b0, poll_data[15:0]};
  assign stale_total   = {1'b0, shadow_stale} + {1'b0, poll_data[31:16]};

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      poll_request      <= 1'b0;
      clear_toggle      <= '0;
      shadow_network    <= '0;
      shadow_stale      <= '0;
    end else begin
      if (poll_start) begin
        poll_request <= 1'b1;
      end else if (poll_acknowledge_sync) begin
        poll_request <= 1'b0;
      end

      if (write_drop_net) begin
        clear_toggle[0] <= ~clear_toggle[0];
      end
      if (write_drop_stale) begin
        clear_toggle[1] <= ~clear_toggle[1];
      end

      if (write_drop_net) begin
        shadow_network <= '0;
      end else if (poll_request && poll_acknowledge_sync && (poll_clears[0] == clear_toggle[0])) begin
        shadow_network <= network_total[16] ? 16'hffff : network_total[15:0];
      end
      if (write_drop_stale) begin
        shadow_stale <= '0;
      end else if (poll_request && poll_acknowledge_sync && (poll_clears[1] == clear_toggle[1])) begin
        shadow_stale <= stale_total[16] ? 16'hffff : stale_total[15:0];
      end
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  rae_reset_stage u_reset_stage (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (config_rst_n)
  );

  rae_apb_config u_config (
    .clk                (clk),
    .rst_n              (config_rst_n),
    .config_request     (config_request),
    .config_data        (config_data),
    .config_acknowledge (config_acknowledge),
    .reset_note         (reset_note),
    .poll_request       (poll_request),
    .clear_toggle       (clear_toggle),
    .poll_acknowledge   (poll_acknowledge),
    .poll_data          (poll_data),
    .poll_clears        (poll_clears),
    .engine_stale_drop  (engine_stale_drop),
    .network_drop       (network_drop),
    .cluster_id         (cluster_id),
    .generation         (generation),
    .timeout_tick       (timeout_tick),
    .engine_ready       (engine_ready),
    .engine_started     (engine_started),
    .configured         (configured)
  );

endmodule
