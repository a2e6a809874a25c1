// ----------------------------------------------------------------------------
// rae_scan_tb.sv
// Scan shift test of every chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rae_scan_tb;

`ifdef SCAN_CLUSTER
  localparam int CHAINS = 37;
`else
  localparam int CHAINS = 4;
`endif
  localparam int EXTRA_BITS = 64;
  localparam int SHOWN_ERRORS = 4;

  // --------------------------------------------------------------------------
  // Clock and scan ports
  // --------------------------------------------------------------------------

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Design, every other input held low
  // --------------------------------------------------------------------------

`ifdef SCAN_CLUSTER
  rae_cluster dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .apb_pclk       (clk),
    .apb_presetn    (1'b0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .net_out_credit (2'd0),
    .net_in_valid   (1'b0),
    .net_in_flit    (80'd0),
    .net_router_up  (1'b0),
    .core_cmd_valid (8'd0),
    .core_cmd_data  (1024'd0),
    .core_cpl_ready (8'd0),
    .core_ls_valid  (8'd0),
    .core_ls_write  (8'd0),
    .core_ls_addr   (80'd0),
    .core_ls_wdata  (1024'd0),
    .core_ls_wstrb  (128'd0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  rae_engine dut (
    .clk              (clk),
    .rst_n            (1'b0),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cfg_tile_id      (8'd0),
    .cfg_generation   (2'd0),
    .cfg_timeout_tick (1'b0),
    .cfg_ready        (1'b0),
    .core_cmd_valid   (1'b0),
    .core_cmd_data    (128'd0),
    .core_cpl_ready   (1'b0),
    .core_ls_valid    (1'b0),
    .core_ls_write    (1'b0),
    .core_ls_addr     (10'd0),
    .core_ls_wdata    (128'd0),
    .core_ls_wstrb    (16'd0),
    .link_out_credit  (2'd0),
    .link_in_valid    (1'b0),
    .link_in_flit     (80'd0)
  );
`endif

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // A hashed bit sequence, so that no shift other than the chain length
  // lines up with the pattern
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] hash;
    hash = index * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  // --------------------------------------------------------------------------
  // Chain table from the netlist trace
  // --------------------------------------------------------------------------

  int length   [CHAINS];
  int parity   [CHAINS];
  bit listed   [CHAINS];
  int errors   [CHAINS];
  int early    [CHAINS];
  int matched  [CHAINS];
  int inverted [CHAINS];
  int longest;
  int failed;

  initial begin
    string chain_file;
    int    file;
    int    chain;
    int    flops;
    int    inversion;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot read %s", chain_file);
      $finish;
    end
    while ($fscanf(file, "%d %d %d", chain, flops, inversion) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        parity[chain] = inversion;
        listed[chain] = 1'b1;
      end
    end
    $fclose(file);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c] || length[c] < 1) begin
        $display("SCAN FAIL: chain %0d has no length from the netlist", c);
        $finish;
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Bit k enters at the edge after it is driven, and leaves a chain of n
    // flops n edges later. Before that, scan_out must still show the
    // unknown state that every flop starts in.
    for (int k = 0; k < longest + EXTRA_BITS; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern_bit(c, k);
      end
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int   index;
        logic expected;
        logic seen;
        index = k + 1 - length[c];
        seen = scan_out[c];
        if (index < 0) begin
          if (seen !== 1'bx) begin
            early[c]++;
          end
        end else begin
          expected = pattern_bit(c, index) ^ parity[c][0];
          if (seen === expected) begin
            matched[c]++;
          end else begin
            if (seen === ~expected) begin
              inverted[c]++;
            end
            if (errors[c] < SHOWN_ERRORS) begin
              $display("chain %0d: bit %0d out at edge %0d: expected %b, got %b", c, index, k + 1, expected, seen);
            end
            errors[c]++;
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string verdict;
      verdict = "pass";
      if (early[c] > 0) begin
        verdict = $sformatf("FAIL, known %0d times before edge %0d", early[c], length[c]);
      end
      if (errors[c] > 0 && inverted[c] == errors[c]) begin
        verdict = "FAIL, every bit inverted against the netlist's parity";
      end else if (errors[c] > 0) begin
        verdict = $sformatf("FAIL, %0d of %0d bits wrong", errors[c], errors[c] + matched[c]);
      end
      if (verdict != "pass") begin
        failed++;
      end
      $display("chain %2d  %5d flops  %-13s  %3d bits  %s", c, length[c],
               parity[c] ? "inverting" : "non-inverting", matched[c] + errors[c], verdict);
    end
    if (failed > 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
