// ----------------------------------------------------------------------------
// rae_fourstate_tb.sv
// Known control outputs after reset from an unknown start
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rae_fourstate_tb;

  localparam int RESET_CYCLES     = 9;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SYNC_CYCLES      = 3;
  localparam int CONTROLS         = 10;
  localparam int DATA             = 4;

  // --------------------------------------------------------------------------
  // Clocks, resets and held inputs
  // --------------------------------------------------------------------------

  logic clk         = 1'b0;
  logic apb_pclk    = 1'b0;
  logic rst_n       = 1'b0;
  logic apb_presetn = 1'b0;

  always #0.5 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          net_out_valid;
  wire [79:0]   net_out_flit;
  wire [1:0]    net_in_credit;
  wire          net_cluster_up;
  wire [7:0]    core_cmd_ready;
  wire [7:0]    core_cpl_valid;
  wire [639:0]  core_cpl_data;
  wire [7:0]    core_ls_ready;
  wire [7:0]    core_ls_rvalid;
  wire [1023:0] core_ls_rdata;
  wire [36:0]   scan_out;

  // The router is up and every core takes completions, so that the link and
  // completion logic leave their idle states as soon as they can.
  rae_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .net_out_valid  (net_out_valid),
    .net_out_flit   (net_out_flit),
    .net_out_credit (2'd0),
    .net_in_valid   (1'b0),
    .net_in_flit    (80'd0),
    .net_in_credit  (net_in_credit),
    .net_cluster_up (net_cluster_up),
    .net_router_up  (1'b1),
    .core_cmd_valid (8'd0),
    .core_cmd_ready (core_cmd_ready),
    .core_cmd_data  (1024'd0),
    .core_cpl_valid (core_cpl_valid),
    .core_cpl_ready (8'hff),
    .core_cpl_data  (core_cpl_data),
    .core_ls_valid  (8'd0),
    .core_ls_ready  (core_ls_ready),
    .core_ls_write  (8'd0),
    .core_ls_addr   (80'd0),
    .core_ls_wdata  (1024'd0),
    .core_ls_wstrb  (128'd0),
    .core_ls_rvalid (core_ls_rvalid),
    .core_ls_rdata  (core_ls_rdata),
    .scan_en        (1'b0),
    .scan_in        (37'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Outputs under test
  // --------------------------------------------------------------------------

  string       control_name  [CONTROLS];
  int          control_width [CONTROLS];
  logic [63:0] control_value [CONTROLS];
  bit          control_apb   [CONTROLS];
  int          control_bad   [CONTROLS];
  realtime     control_first [CONTROLS];
  bit   [63:0] control_seen  [CONTROLS];

  string         data_name  [DATA];
  int            data_width [DATA];
  logic [1023:0] data_value [DATA];

  always_comb begin
    control_value[0]  = 64'(apb_pready);
    control_value[1]  = 64'(apb_pslverr);
    control_value[2]  = 64'(net_out_valid);
    control_value[3]  = 64'(net_in_credit);
    control_value[4]  = 64'(net_cluster_up);
    control_value[5]  = 64'(core_cmd_ready);
    control_value[6]  = 64'(core_cpl_valid);
    control_value[7]  = 64'(core_ls_ready);
    control_value[8]  = 64'(core_ls_rvalid);
    control_value[9]  = 64'(scan_out);
    data_value[0] = 1024'(apb_prdata);
    data_value[1] = 1024'(net_out_flit);
    data_value[2] = 1024'(core_cpl_data);
    data_value[3] = core_ls_rdata;
  end

  initial begin
    control_name = '{"apb_pready", "apb_pslverr", "net_out_valid", "net_in_credit", "net_cluster_up",
                     "core_cmd_ready", "core_cpl_valid", "core_ls_ready", "core_ls_rvalid", "scan_out"};
    control_width = '{1, 1, 1, 2, 1, 8, 8, 8, 8, 37};
    control_apb = '{1, 1, 0, 0, 0, 0, 0, 0, 0, 0};
    data_name = '{"apb_prdata", "net_out_flit", "core_cpl_data", "core_ls_rdata"};
    data_width = '{32, 80, 640, 1024};
  end

  function automatic int unknown_bits(logic [1023:0] value, int width);
    int count;
    count = 0;
    for (int b = 0; b < width; b++) begin
      if (value[b] !== 1'b0 && value[b] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int      cycles;
  int      samples;
  realtime core_known;
  realtime link_up = 0.0;
  realtime apb_known;
  int      failed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end

    // Both resets low from time zero for exactly their minimum lengths
    apb_known = 1.0e9;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
        $display("apb_presetn released at %0.1f ns", $realtime);
        repeat (SYNC_CYCLES + 1) @(posedge apb_pclk);
        apb_known = $realtime;
      end
    join_none
    wait (rst_n === 1'b1);
    $display("rst_n released at %0.1f ns", $realtime);
    repeat (SYNC_CYCLES + 1) @(posedge clk);
    core_known = $realtime;

    // Control outputs are read at every falling clk edge, clk outputs from
    // the synchronizer delay after rst_n, APB outputs after apb_presetn.
    samples = 0;
    while (samples < cycles || $realtime <= apb_known) begin
      @(negedge clk);
      samples++;
      if (link_up == 0.0 && net_cluster_up === 1'b1) begin
        link_up = $realtime;
      end
      for (int i = 0; i < CONTROLS; i++) begin
        if (control_apb[i] && $realtime < apb_known) continue;
        if (unknown_bits(1024'(control_value[i]), control_width[i]) > 0) begin
          if (control_bad[i] == 0) begin
            control_first[i] = $realtime;
          end
          control_bad[i]++;
          for (int b = 0; b < control_width[i]; b++) begin
            if (control_value[i][b] !== 1'b0 && control_value[i][b] !== 1'b1) begin
              control_seen[i][b] = 1'b1;
            end
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      string bits;
      if (control_bad[i] == 0) continue;
      failed++;
      bits = "";
      if (control_width[i] > 1) begin
        bits = " bits";
        for (int b = control_width[i] - 1; b >= 0; b--) begin
          if (control_seen[i][b]) begin
            bits = {bits, $sformatf(" %0d", b)};
          end
        end
      end
      $display("X on %s%s, first at %0.1f ns, in %0d of %0d samples",
               control_name[i], bits, control_first[i], control_bad[i], samples);
    end
    for (int i = 0; i < DATA; i++) begin
      $display("data %-14s %4d of %4d bits unknown at the end", data_name[i],
               unknown_bits(data_value[i], data_width[i]), data_width[i]);
    end
    $display("checked %0d clk cycles from %0.1f ns", samples, core_known);
    if (link_up > 0.0) begin
      $display("net_cluster_up high from %0.1f ns", link_up);
    end else begin
      $display("net_cluster_up still low at the end");
    end
    if (failed > 0) begin
      $display("FOURSTATE FAIL: %0d control outputs unknown after reset", failed);
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
