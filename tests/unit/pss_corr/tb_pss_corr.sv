// Correlator against the model with two to six lanes side by side
module tb_pss_corr;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.2105 clk = ~clk;

  logic done [2:6];
  int   errors [2:6];

  for (genvar lanes = 2; lanes <= 6; lanes++) begin : g_bench
    corr_bench #(.LANES(lanes)) u_bench (
      .clk    (clk),
      .rst_n  (rst_n),
      .done   (done[lanes]),
      .errors (errors[lanes])
    );
  end

  // A lost sample leaves a bench waiting, so a time limit ends the run.
  initial begin
    #5ms;
    $fatal(1, "correlator: timed out");
  end

  initial begin
    int total;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (done[2] && done[3] && done[4] && done[5] && done[6]);
    total = errors[2] + errors[3] + errors[4] + errors[5] + errors[6];
    if (total != 0) begin
      $fatal(1, "correlator: %0d errors", total);
    end
    $display("correlator: every lane count matches the model");
    $finish;
  end

endmodule
