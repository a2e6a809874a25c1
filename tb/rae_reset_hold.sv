// ----------------------------------------------------------------------------
// rae_reset_hold.sv
// Reset synchronizer hold for the reset-offset run
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// This module reaches into the cluster, which the sign-off bench must not do, so
// it is compiled only by tb/reset_offsets.sh. The bind below attaches it to the
// bench. The synchronizer outputs are named as in the RTL, or as in the cluster's
// own netlists with RAE_HOLD_NETLIST, where each engine is an escaped instance.

`ifdef RAE_HOLD_NETLIST
  `define RAE_SPINE_SYNC    rae_tb.dut.spine_rst_n
  `define RAE_ENGINE_SYNC_0 rae_tb.dut.\g_engine[0].u_engine .rst_sync_n
  `define RAE_ENGINE_SYNC_1 rae_tb.dut.\g_engine[1].u_engine .rst_sync_n
  `define RAE_ENGINE_SYNC_2 rae_tb.dut.\g_engine[2].u_engine .rst_sync_n
  `define RAE_ENGINE_SYNC_3 rae_tb.dut.\g_engine[3].u_engine .rst_sync_n
  `define RAE_ENGINE_SYNC_4 rae_tb.dut.\g_engine[4].u_engine .rst_sync_n
  `define RAE_ENGINE_SYNC_5 rae_tb.dut.\g_engine[5].u_engine .rst_sync_n
  `define RAE_ENGINE_SYNC_6 rae_tb.dut.\g_engine[6].u_engine .rst_sync_n
  `define RAE_ENGINE_SYNC_7 rae_tb.dut.\g_engine[7].u_engine .rst_sync_n
`else
  `define RAE_SPINE_SYNC    rae_tb.dut.spine_rst_n
  `define RAE_ENGINE_SYNC_0 rae_tb.dut.g_engine[0].u_engine.rst_sync_n
  `define RAE_ENGINE_SYNC_1 rae_tb.dut.g_engine[1].u_engine.rst_sync_n
  `define RAE_ENGINE_SYNC_2 rae_tb.dut.g_engine[2].u_engine.rst_sync_n
  `define RAE_ENGINE_SYNC_3 rae_tb.dut.g_engine[3].u_engine.rst_sync_n
  `define RAE_ENGINE_SYNC_4 rae_tb.dut.g_engine[4].u_engine.rst_sync_n
  `define RAE_ENGINE_SYNC_5 rae_tb.dut.g_engine[5].u_engine.rst_sync_n
  `define RAE_ENGINE_SYNC_6 rae_tb.dut.g_engine[6].u_engine.rst_sync_n
  `define RAE_ENGINE_SYNC_7 rae_tb.dut.g_engine[7].u_engine.rst_sync_n
`endif

module rae_reset_hold;

  // rae_reset_sync has three stages, so its output rises on the third edge
  // after rst_n
  localparam int SYNC_STAGES = 3;

  logic [8:0] sync_now;
  logic [8:0] sync_last;
  int         hold [9];
  bit [8:0]   forced;

  initial rae_tb.reset_hold_bound = 1;

  // Index 8 is the spine, 0 to 7 the engines
  assign sync_now = {`RAE_SPINE_SYNC, `RAE_ENGINE_SYNC_7, `RAE_ENGINE_SYNC_6, `RAE_ENGINE_SYNC_5,
                     `RAE_ENGINE_SYNC_4, `RAE_ENGINE_SYNC_3, `RAE_ENGINE_SYNC_2, `RAE_ENGINE_SYNC_1,
                     `RAE_ENGINE_SYNC_0};

  // Forces and releases
  task automatic apply(int index, bit hold_low);
    if (hold_low) begin
      case (index)
        0: force `RAE_ENGINE_SYNC_0 = 1'b0;
        1: force `RAE_ENGINE_SYNC_1 = 1'b0;
        2: force `RAE_ENGINE_SYNC_2 = 1'b0;
        3: force `RAE_ENGINE_SYNC_3 = 1'b0;
        4: force `RAE_ENGINE_SYNC_4 = 1'b0;
        5: force `RAE_ENGINE_SYNC_5 = 1'b0;
        6: force `RAE_ENGINE_SYNC_6 = 1'b0;
        7: force `RAE_ENGINE_SYNC_7 = 1'b0;
        default: force `RAE_SPINE_SYNC = 1'b0;
      endcase
    end else begin
      case (index)
        0: release `RAE_ENGINE_SYNC_0;
        1: release `RAE_ENGINE_SYNC_1;
        2: release `RAE_ENGINE_SYNC_2;
        3: release `RAE_ENGINE_SYNC_3;
        4: release `RAE_ENGINE_SYNC_4;
        5: release `RAE_ENGINE_SYNC_5;
        6: release `RAE_ENGINE_SYNC_6;
        7: release `RAE_ENGINE_SYNC_7;
        default: release `RAE_SPINE_SYNC;
      endcase
    end
    forced[index] = hold_low;
  endtask

  // Each output is held low from the release of rst_n until 'hold' edges after its
  // own release. The release comes a quarter period after the edge, as a flop's
  // output would, so the logic behind it first sees it at the next edge.
  always @(posedge rae_tb.rst_n) begin
    int longest;
    longest = 0;
    for (int i = 0; i < 9; i++) begin
      hold[i] = (i == 8) ? rae_tb.spine_hold_cycles : rae_tb.engine_hold_cycles[i];
      if (hold[i] > 0) apply(i, 1);
      if (hold[i] > longest) longest = hold[i];
    end
    for (int n = 1; n <= SYNC_STAGES + longest; n++) begin
      @(posedge rae_tb.clk);
      #(rae_tb.period_ns / 4.0);
      for (int i = 0; i < 9; i++) begin
        if (forced[i] && n == SYNC_STAGES + hold[i]) apply(i, 0);
      end
    end
  end

  // Release edges and held state, sampled as the logic behind each output sees them
  always @(posedge rae_tb.clk) begin
    for (int i = 0; i < 8; i++) begin
      if (sync_last[i] === 1'b0 && sync_now[i] === 1'b1) rae_tb.engine_release_cycle[i] <= rae_tb.cycle;
      rae_tb.engine_held[i] <= forced[i] && sync_now[i] === 1'b0;
    end
    if (sync_last[8] === 1'b0 && sync_now[8] === 1'b1) rae_tb.spine_release_cycle <= rae_tb.cycle;
    rae_tb.spine_held <= forced[8] && sync_now[8] === 1'b0;
    sync_last <= sync_now;
  end

endmodule

bind rae_tb rae_reset_hold u_reset_hold ();
