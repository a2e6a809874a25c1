// ----------------------------------------------------------------------------
// rae_apb_config.sv
// Core-domain configuration copies, timeout tick and drop counters
// ----------------------------------------------------------------------------

module rae_apb_config #(
  parameter int SETTLE_CYCLES = 64,
  parameter int QUIET_TICKS   = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        config_request,
  input  logic [31:0] config_data,
  output logic        config_acknowledge,
  output logic        reset_note,

  input  logic        poll_request,
  input  logic [1:0]  clear_toggle,
  output logic        poll_acknowledge,
  output logic [31:0] poll_data,
  output logic [1:0]  poll_clears,

  input  logic [7:0]  engine_stale_drop,
  input  logic        network_drop,

  output logic [4:0]  cluster_id,
  output logic [1:0]  generation,
  output logic        timeout_tick,
  output logic [7:0]  engine_ready,
  output logic [7:0]  engine_started,
  output logic        configured
);

  localparam int SETTLE_W = $clog2(SETTLE_CYCLES);

  logic                config_request_sync;
  logic                poll_request_sync;
  logic [1:0]          clear_toggle_sync;
  logic [1:0]          clear_seen;
  logic [1:0]          clear_now;
  logic [SETTLE_W-1:0] settle_count;
  logic                settled;

  logic [4:0]          hold_cluster_id;
  logic [7:0]          hold_enable;
  logic [15:0]         hold_timeout;
  logic [1:0]          hold_generation;
  logic                hold_fresh;
  logic                config_capture;

  logic [7:0]          engine_enable;
  logic [15:0]         tick_last;
  logic [15:0]         tick_count;
  logic [2:0]          quiet_count;
  logic                quiet_done;

  logic                poll_capture;
  logic [7:0]          stale_pulses;
  logic                network_pulse;
  logic [3:0]          stale_increment;
  logic [3:0]          stale_sum;
  logic [15:0]         network_count;
  logic [15:0]         stale_count;
  logic [16:0]         network_next;
  logic [16:0]         stale_next;

  // ==========================================================================
  // Crossings from the APB domain
  // ==========================================================================

  rae_sync u_config_request_sync (
    .clk      (clk),
    .async_in (config_request),
    .sync_out (config_request_sync)
  );

  rae_sync u_poll_request_sync (
    .clk      (clk),
    .async_in (poll_request),
    .sync_out (poll_request_sync)
  );

  rae_sync u_clear_network_sync (
    .clk      (clk),
    .async_in (clear_toggle[0]),
    .sync_out (clear_toggle_sync[0])
  );

  rae_sync u_clear_stale_sync (
    .clk      (clk),
    .async_in (clear_toggle[1]),
    .sync_out (clear_toggle_sync[1])
  );

  // Both handshakes stay idle for a while after reset. The APB side may still
  // be sampling data acknowledged just before the reset, so that data must not
  // change until the APB side has seen the request drop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      settled      <= 1'b0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
      settled      <= (settle_count == SETTLE_W'(SETTLE_CYCLES - 1));
    end
  end

  // ==========================================================================
  // Configuration reload
  // ==========================================================================

  assign hold_cluster_id = config_data[4:0];
  assign hold_enable     = config_data[12:5];
  assign hold_timeout    = config_data[28:13];
  assign hold_generation = config_data[30:29];
  assign hold_fresh      = config_data[31];
  assign config_capture  = settled & config_request_sync & ~config_acknowledge;

  // After a reset only a transfer started once the APB side has seen the
  // reset note is taken, because only that one carries the new generation.
  // Older transfers are acknowledged and thrown away.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      configured         <= 1'b0;
      cluster_id         <= '0;
      engine_enable      <= '0;
      tick_last          <= 16'd1023;
      generation         <= '0;
    end else if (config_capture) begin
      config_acknowledge <= 1'b1;
      if (hold_fresh || configured) begin
        cluster_id    <= hold_cluster_id;
        engine_enable <= hold_enable;
        tick_last     <= hold_timeout - 1'b1;
        generation    <= hold_generation;
      end
      if (hold_fresh && !configured) begin
        configured <= 1'b1;
      end
    end else if (!config_request_sync) begin
      config_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_note <= 1'b1;
    end else begin
      reset_note <= ~configured;
    end
  end

  // ==========================================================================
  // Timeout tick and ready
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count   <= '0;
      timeout_tick <= 1'b0;
    end else if (!configured) begin
      tick_count   <= '0;
      timeout_tick <= 1'b0;
    end else if (tick_count >= tick_last) begin
      tick_count   <= '0;
      timeout_tick <= 1'b1;
    end else begin
      tick_count   <= tick_count + 1'b1;
      timeout_tick <= 1'b0;
    end
  end

  // Two full timeout periods after the reload
  assign quiet_done = (quiet_count == 3'(QUIET_TICKS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (timeout_tick && !quiet_done) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_ready   <= '0;
      engine_started <= '0;
    end else begin
      engine_ready   <= engine_enable & {8{configured & quiet_done}};
      engine_started <= engine_started | engine_ready;
    end
  end

  // ==========================================================================
  // Drop counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_pulses  <= '0;
      network_pulse <= 1'b0;
      stale_sum     <= '0;
    end else begin
      stale_pulses  <= engine_stale_drop;
      network_pulse <= network_drop;
      stale_sum     <= stale_increment;
    end
  end

  always_comb begin
    stale_increment = '0;
    for (int i = 0; i < 8; i++) begin
      stale_increment = stale_increment + 4'(stale_pulses[i]);
    end
  end

  assign network_next = {1'b0, network_count} + 17'(network_pulse);
  assign stale_next   = {1'b0, stale_count} + 17'(stale_sum);
  assign poll_capture = settled & poll_request_sync & ~poll_acknowledge;

  // A clear toggles its bit on the APB side
  assign clear_now = clear_toggle_sync ^ clear_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= '0;
    end else begin
      clear_seen <= clear_toggle_sync;
    end
  end

  // Drops since the last poll or clear, saturating at all ones. Both restart
  // the sum from the drops of the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      network_count    <= '0;
      stale_count      <= '0;
      poll_acknowledge <= 1'b0;
    end else begin
      if (poll_capture || clear_now[0]) begin
        network_count <= 16'(network_pulse);
      end else begin
        network_count <= network_next[16] ? 16'hffff : network_next[15:0];
      end
      if (poll_capture || clear_now[1]) begin
        stale_count <= 16'(stale_sum);
      end else begin
        stale_count <= stale_next[16] ? 16'hffff : stale_next[15:0];
      end
      if (poll_capture) begin
        poll_acknowledge <= 1'b1;
      end else if (!poll_request_sync) begin
        poll_acknowledge <= 1'b0;
      end
    end
  end

  // The reply names the clears already applied, so that the APB side can
  // throw away a sum that still holds drops from before a clear
  always_ff @(posedge clk) begin
    if (poll_capture) begin
      poll_data[15:0]  <= network_count;
      poll_data[31:16] <= stale_count;
      poll_clears      <= clear_seen;
    end
  end

endmodule
