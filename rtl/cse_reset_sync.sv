// Reset synchronizer with a port reset that leads the logic reset
//
// With ASYNC_ASSERT = 0 the raw reset is sampled like any other input, so
// both outputs assert and release on clock edges: port_rst_n falls one edge
// before logic_rst_n, and both rise on the same edge. The port handshake
// flops are therefore low before any logic behind them is cleared. With
// ASYNC_ASSERT = 1 both outputs assert at once and release together.
// Under test_mode the tester drives the reset directly.
module cse_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic logic_rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
        stage3 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
        stage3 <= stage2;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      stage1 <= rst_n;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  assign port_rst_n  = test_mode ? rst_n : (stage2 & stage3);
  assign logic_rst_n = test_mode ? rst_n : stage3;

endmodule
