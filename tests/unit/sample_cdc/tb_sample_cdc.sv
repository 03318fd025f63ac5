// Sample crossing at 30.72 MHz into 118.75 MHz and into 122.88 MHz
module tb_sample_cdc;

  logic done_base;
  logic done_raised;
  int   errors_base;
  int   errors_raised;

  cdc_bench #(.RF_PERIOD(32.552), .CORE_PERIOD(8.421)) u_base (
    .done   (done_base),
    .errors (errors_base)
  );

  cdc_bench #(.RF_PERIOD(32.552), .CORE_PERIOD(8.138)) u_raised (
    .done   (done_raised),
    .errors (errors_raised)
  );

  initial begin
    #20ms;
    $fatal(1, "sample crossing: timed out");
  end

  initial begin
    wait (done_base && done_raised);
    if (errors_base + errors_raised != 0) begin
      $fatal(1, "sample crossing: %0d errors", errors_base + errors_raised);
    end
    $display("sample crossing: both clock ratios pass");
    $finish;
  end

endmodule
