// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module cse_scan_tb;

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD = 20.0;

  // Pattern: a walking one at a place of its own in each chain, so that
  // crossed chains of equal length fail, then alternating bits, then zeros.
  localparam int ONE_AT = 4;
  localparam int ALTERNATE_FROM = 16;
  localparam int ALTERNATE_TO = 48;
  localparam int TRAIL = 16;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode, with the resets held released as the tester does
  cse_top dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .rf_clk     (1'b0),
    .rf_rst_n   (1'b1),
    .smp_i      (12'd0),
    .smp_q      (12'd0),
    .smp_valid  (1'b0),
    .re_valid   (1'b0),
    .re_data    (40'd0),
    .re_ready   (),
    .st_valid   (),
    .st_data    (),
    .st_ready   (1'b0),
    .sb_valid   (),
    .sb_data    (),
    .sb_ready   (1'b0),
    .scan_clk   (scan_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  function automatic logic pattern(int chain, int index);
    if (index < ALTERNATE_FROM) begin
      return index == ONE_AT + chain;
    end
    if (index < ALTERNATE_TO) begin
      return (index + chain) % 2 == 0;
    end
    return 1'b0;
  endfunction

  int length [CHAINS];
  int longest = 0;
  int errors [CHAINS];
  int failed_chains = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      errors[chain] = 0;
    end

    // Bit k goes in before rising edge k+1, and leaves a chain of L flops
    // after rising edge k+L. Both sides are handled at the falling edge.
    for (int edge_count = 0; edge_count < longest + ALTERNATE_TO + TRAIL; edge_count++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = edge_count - length[chain];
        if (index >= 0 && index < ALTERNATE_TO + TRAIL && scan_out[chain] !== pattern(chain, index)) begin
          if (errors[chain] < 4) begin
            $display("chain %0d: bit %0d left after %0d edges as %b, expected %b",
                     chain, index, edge_count, scan_out[chain], pattern(chain, index));
          end
          errors[chain]++;
        end
        scan_in[chain] = pattern(chain, edge_count);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] > 0) begin
        $error("chain %0d of %0d flops: %0d bits wrong", chain, length[chain], errors[chain]);
        failed_chains++;
      end else begin
        $display("chain %0d of %0d flops: pattern out after exactly %0d edges", chain, length[chain], length[chain]);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
