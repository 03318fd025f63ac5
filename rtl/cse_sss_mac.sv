// Shared multiply-accumulate of the SSS detector: operands, product, sum
module cse_sss_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               issue,
  input  logic               first,
  input  logic               negate,
  input  logic [2:0]         tag,
  input  logic signed [12:0] operand_a,
  input  logic signed [11:0] operand_b,
  output logic               sum_valid,
  output logic [2:0]         sum_tag,
  output logic signed [23:0] sum
);

  logic operand_clk;
  logic product_clk;
  logic sum_clk;

  logic               operand_valid;
  logic [2:0]         operand_tag;
  logic               operand_first;
  logic               operand_negate;
  logic signed [12:0] held_a;
  logic signed [11:0] held_b;

  logic               product_valid;
  logic [2:0]         product_tag;
  logic               product_first;
  logic               product_negate;
  logic signed [22:0] product;
  logic signed [23:0] base;

  cse_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  cse_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  cse_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  // Stage valids and tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_tag   <= 3'd0;
      product_valid <= 1'b0;
      product_tag   <= 3'd0;
      sum_valid     <= 1'b0;
      sum_tag       <= 3'd0;
    end else begin
      operand_valid <= issue;
      operand_tag   <= issue ? tag : 3'd0;
      product_valid <= operand_valid;
      product_tag   <= operand_tag;
      sum_valid     <= product_valid;
      sum_tag       <= product_tag;
    end
  end

  // Operands
  always_ff @(posedge operand_clk) begin
    held_a         <= operand_a;
    held_b         <= operand_b;
    operand_first  <= first;
    operand_negate <= negate;
  end

  // Product
  // Every product of the schedule fits 23 bits and every sum 24 bits.
  always_ff @(posedge product_clk) begin
    product        <= held_a * held_b;
    product_first  <= operand_first;
    product_negate <= operand_negate;
  end

  // Sum
  assign base = product_first ? 24'sd0 : sum;

  always_ff @(posedge sum_clk) begin
    if (product_negate) begin
      sum <= base - product;
    end else begin
      sum <= base + product;
    end
  end

endmodule
