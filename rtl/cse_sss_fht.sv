// Pipelined 32-point fast Hadamard transform, one input and one output a step
//
// Five single-path delay feedback stages with delays 16, 8, 4, 2 and 1 and a
// register after each. Inputs enter in address order at steps 0 to 31, and
// output a is in out_value after step 35 + a. Every register is clocked only
// on a step, through the clock gate, so the lines need no hold multiplexers.
module cse_sss_fht (
  input  logic               clk,
  input  logic               test_enable,
  input  logic               advance,
  input  logic [6:0]         step,
  input  logic signed [13:0] in_value,
  output logic signed [18:0] out_value
);

  logic step_clk;

  logic signed [14:0] stage1_out;
  logic signed [15:0] stage2_out;
  logic signed [16:0] stage3_out;
  logic signed [17:0] stage4_out;

  cse_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  // Each START is the step at which that stage sees its first input.
  cse_sss_fht_stage #(.DELAY(16), .WIDTH(14), .START(0)) u_stage1 (
    .clk       (step_clk),
    .step      (step),
    .in_value  (in_value),
    .out_value (stage1_out)
  );

  cse_sss_fht_stage #(.DELAY(8), .WIDTH(15), .START(17)) u_stage2 (
    .clk       (step_clk),
    .step      (step),
    .in_value  (stage1_out),
    .out_value (stage2_out)
  );

  cse_sss_fht_stage #(.DELAY(4), .WIDTH(16), .START(26)) u_stage3 (
    .clk       (step_clk),
    .step      (step),
    .in_value  (stage2_out),
    .out_value (stage3_out)
  );

  cse_sss_fht_stage #(.DELAY(2), .WIDTH(17), .START(31)) u_stage4 (
    .clk       (step_clk),
    .step      (step),
    .in_value  (stage3_out),
    .out_value (stage4_out)
  );

  cse_sss_fht_stage #(.DELAY(1), .WIDTH(18), .START(34)) u_stage5 (
    .clk       (step_clk),
    .step      (step),
    .in_value  (stage4_out),
    .out_value (out_value)
  );

endmodule
