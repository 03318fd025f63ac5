// A lane is one complex multiply-accumulate of the PSS correlator. In round j
// it works on unit j*LANES + LANE, a root and a segment of 16 taps: it fetches
// the coefficient one cycle ahead, multiplies the segment head by its
// conjugate and sums the 16 products. The sums are copied into the result
// registers after tap 15, because the next round starts at once.
module cse_pss_lane #(
  parameter int LANE   = 0,
  parameter int LANES  = 4,
  parameter int ROUNDS = 3
) (
  input  logic               clk,
  input  logic [4*24-1:0]    heads,
  input  logic [2:0]         fetch_round,
  input  logic [3:0]         fetch_tap,
  input  logic [2:0]         tap_round,
  input  logic               product_first,
  input  logic               product_last,
  output logic signed [19:0] result_i,
  output logic signed [19:0] result_q
);

  import cse_pss_tables_pkg::*;

  localparam int UNITS = 12;

  // Coefficient fetch
  // The coefficients are kept as sign and magnitude, so that a product is the
  // sum of at most three shifted copies of the sample, negated or not.
  logic signed [3:0] fetch_i;
  logic signed [3:0] fetch_q;
  logic              coef_i_negative;
  logic              coef_q_negative;
  logic [2:0]        coef_i_magnitude;
  logic [2:0]        coef_q_magnitude;

  always_comb begin
    fetch_i = 4'sd0;
    fetch_q = 4'sd0;
    for (int j = 0; j < ROUNDS; j++) begin
      if (int'(fetch_round) == j && j * LANES + LANE < UNITS) begin
        fetch_i = PSS_COEF_I[(j * LANES + LANE) / 4][16 * ((j * LANES + LANE) % 4) + int'(fetch_tap)];
        fetch_q = PSS_COEF_Q[(j * LANES + LANE) / 4][16 * ((j * LANES + LANE) % 4) + int'(fetch_tap)];
      end
    end
  end

  always_ff @(posedge clk) begin
    coef_i_negative  <= fetch_i[3];
    coef_q_negative  <= fetch_q[3];
    coef_i_magnitude <= fetch_i[3] ? 3'(-fetch_i) : fetch_i[2:0];
    coef_q_magnitude <= fetch_q[3] ? 3'(-fetch_q) : fetch_q[2:0];
  end

  // Segment head
  logic signed [11:0] head_i;
  logic signed [11:0] head_q;

  always_comb begin
    head_i = 12'sd0;
    head_q = 12'sd0;
    for (int j = 0; j < ROUNDS; j++) begin
      if (int'(tap_round) == j) begin
        head_i = heads[24 * ((j * LANES + LANE) % 4) + 12 +: 12];
        head_q = heads[24 * ((j * LANES + LANE) % 4) +: 12];
      end
    end
  end

  // Products
  // Each part is at most 2 x 2048 x 7 = 28,672 in magnitude.
  logic signed [15:0] product_i;
  logic signed [15:0] product_q;

  always_ff @(posedge clk) begin
    product_i <= scaled(head_i, coef_i_magnitude, coef_i_negative) + scaled(head_q, coef_q_magnitude, coef_q_negative);
    product_q <= scaled(head_q, coef_i_magnitude, coef_i_negative) + scaled(head_i, coef_q_magnitude, ~coef_q_negative);
  end

  // Accumulate
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  logic signed [19:0] sum_i_next;
  logic signed [19:0] sum_q_next;

  assign sum_i_next = product_first ? 20'(product_i) : sum_i + 20'(product_i);
  assign sum_q_next = product_first ? 20'(product_q) : sum_q + 20'(product_q);

  always_ff @(posedge clk) begin
    sum_i <= sum_i_next;
    sum_q <= sum_q_next;
    if (product_last) begin
      result_i <= sum_i_next;
      result_q <= sum_q_next;
    end
  end

  // Arithmetic
  function automatic logic signed [15:0] scaled(
    input logic signed [11:0] sample,
    input logic [2:0]         magnitude,
    input logic               negative
  );
    logic signed [15:0] sum;
    sum = (magnitude[0] ? 16'(sample) : 16'sd0)
        + (magnitude[1] ? 16'(sample) <<< 1 : 16'sd0)
        + (magnitude[2] ? 16'(sample) <<< 2 : 16'sd0);
    return negative ? -sum : sum;
  endfunction

endmodule
