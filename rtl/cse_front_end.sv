// The front end removes the frequency offset of the 1.92 Msps samples and
// halves their rate. A 16-bit phase accumulator indexes a folded quarter-wave
// sine table, and two multipliers derotate each sample in two passes, one for
// each component. The derotated samples fill an even and an odd history, and
// every odd sample runs the 11-tap half-band filter, once for I and once for Q.
module cse_front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic [15:0] nco_freq,
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic        dec_valid,
  output logic [11:0] dec_i,
  output logic [11:0] dec_q
);

  import cse_pss_tables_pkg::*;

  // Control
  // A sample takes two passes through the products, one for each output
  // component, and two through the filter. Samples must be at least four
  // cycles apart, which the sample crossing gives many times over.
  logic [15:0] frequency;
  logic [15:0] phase;
  logic        accept;
  logic        lookup_valid;
  logic        product_i_valid;
  logic        product_q_valid;
  logic        derotated_valid;
  logic        derotated_odd;
  logic        filter_q_pass;
  logic        partial_i_valid;
  logic        partial_q_valid;

  assign accept = sample_valid & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency       <= 16'd0;
      phase           <= 16'd0;
      lookup_valid    <= 1'b0;
      product_i_valid <= 1'b0;
      product_q_valid <= 1'b0;
      derotated_valid <= 1'b0;
      // starts odd so that y_0 arrives as even
      derotated_odd   <= 1'b1;
      filter_q_pass   <= 1'b0;
      partial_i_valid <= 1'b0;
      partial_q_valid <= 1'b0;
      dec_valid       <= 1'b0;
    end else if (clear) begin
      frequency       <= nco_freq;
      phase           <= 16'd0;
      lookup_valid    <= 1'b0;
      product_i_valid <= 1'b0;
      product_q_valid <= 1'b0;
      derotated_valid <= 1'b0;
      derotated_odd   <= 1'b1;
      filter_q_pass   <= 1'b0;
      partial_i_valid <= 1'b0;
      partial_q_valid <= 1'b0;
      dec_valid       <= 1'b0;
    end else begin
      if (accept) begin
        phase <= phase + frequency;
      end
      lookup_valid    <= accept;
      product_i_valid <= lookup_valid;
      product_q_valid <= product_i_valid;
      derotated_valid <= product_q_valid;
      if (product_q_valid) begin
        derotated_odd <= ~derotated_odd;
      end
      filter_q_pass   <= derotated_valid;
      partial_i_valid <= derotated_valid & derotated_odd;
      partial_q_valid <= partial_i_valid;
      dec_valid       <= partial_q_valid;
    end
  end

  // Clock gates
  logic pipe_enable;
  logic even_enable;
  logic odd_enable;
  logic pipe_clk;
  logic even_clk;
  logic odd_clk;

  assign pipe_enable = sample_valid | lookup_valid | product_i_valid | product_q_valid | derotated_valid
                     | filter_q_pass | partial_i_valid | partial_q_valid | clear;
  assign even_enable = (filter_q_pass & ~derotated_odd) | clear;
  assign odd_enable  = (filter_q_pass & derotated_odd) | clear;

  cse_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  cse_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_enable),
    .test_enable (test_enable),
    .gated_clk   (even_clk)
  );

  cse_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd_enable),
    .test_enable (test_enable),
    .gated_clk   (odd_clk)
  );

  // Sine lookup
  logic [7:0]         table_index;
  logic [1:0]         quadrant;
  logic [5:0]         offset;
  logic [10:0]        rising;
  logic [10:0]        falling;
  logic [10:0]        sin_magnitude;
  logic [10:0]        cos_magnitude;
  logic               sin_negative;
  logic               cos_negative;
  logic signed [11:0] sin_value;
  logic signed [11:0] cos_value;

  assign table_index   = phase[15:8];
  assign quadrant      = table_index[7:6];
  assign offset        = table_index[5:0];
  assign rising        = SINE_QUARTER[{1'b0, offset}];
  assign falling       = SINE_QUARTER[7'd64 - {1'b0, offset}];
  assign sin_magnitude = quadrant[0] ? falling : rising;
  assign cos_magnitude = quadrant[0] ? rising : falling;
  assign sin_negative  = quadrant[1];
  assign cos_negative  = quadrant[1] ^ quadrant[0];
  assign sin_value     = sin_negative ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
  assign cos_value     = cos_negative ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});

  // Lookup registers
  // The two factors swap after the first pass, so that the second pass gives
  // x_Q C and x_I S through the same two multipliers.
  logic signed [11:0] lookup_sin;
  logic signed [11:0] lookup_cos;
  logic signed [11:0] cos_factor;
  logic signed [11:0] sin_factor;

  always_ff @(posedge pipe_clk) begin
    if (accept) begin
      lookup_sin <= sin_value;
      lookup_cos <= cos_value;
      cos_factor <= sample_i;
      sin_factor <= sample_q;
    end else begin
      cos_factor <= sin_factor;
      sin_factor <= cos_factor;
    end
  end

  // Products
  // Magnitudes are at most 2048 x 2047, so 23 bits hold every product.
  logic signed [22:0] product_cos;
  logic signed [22:0] product_sin;

  always_ff @(posedge pipe_clk) begin
    product_cos <= 23'(cos_factor) * 23'(lookup_cos);
    product_sin <= 23'(sin_factor) * 23'(lookup_sin);
  end

  // Rounding sums
  logic signed [23:0] sum;
  logic signed [11:0] derotated_i;
  logic signed [11:0] derotated_q;

  assign sum = product_q_valid ? 24'(product_cos) - 24'(product_sin) + 24'sd1024
                               : 24'(product_cos) + 24'(product_sin) + 24'sd1024;

  always_ff @(posedge pipe_clk) begin
    if (product_i_valid) begin
      derotated_i <= saturate(sum[23:11]);
    end
    if (product_q_valid) begin
      derotated_q <= saturate(sum[23:11]);
    end
  end

  // Filter history
  logic signed [11:0] even_i [3];
  logic signed [11:0] even_q [3];
  logic signed [11:0] odd_i [5];
  logic signed [11:0] odd_q [5];

  always_ff @(posedge even_clk) begin
    even_i[0] <= clear ? 12'sd0 : derotated_i;
    even_q[0] <= clear ? 12'sd0 : derotated_q;
    for (int k = 1; k < 3; k++) begin
      even_i[k] <= clear ? 12'sd0 : even_i[k-1];
      even_q[k] <= clear ? 12'sd0 : even_q[k-1];
    end
  end

  always_ff @(posedge odd_clk) begin
    odd_i[0] <= clear ? 12'sd0 : derotated_i;
    odd_q[0] <= clear ? 12'sd0 : derotated_q;
    for (int k = 1; k < 5; k++) begin
      odd_i[k] <= clear ? 12'sd0 : odd_i[k-1];
      odd_q[k] <= clear ? 12'sd0 : odd_q[k-1];
    end
  end

  // Partial sums, I then Q
  logic signed [11:0] tap_0;
  logic signed [11:0] tap_2;
  logic signed [11:0] tap_4;
  logic signed [11:0] tap_5;
  logic signed [11:0] tap_6;
  logic signed [11:0] tap_8;
  logic signed [11:0] tap_10;
  logic signed [17:0] outer;
  logic signed [21:0] inner;

  assign tap_0  = filter_q_pass ? derotated_q : derotated_i;
  assign tap_2  = filter_q_pass ? odd_q[0] : odd_i[0];
  assign tap_4  = filter_q_pass ? odd_q[1] : odd_i[1];
  assign tap_5  = filter_q_pass ? even_q[2] : even_i[2];
  assign tap_6  = filter_q_pass ? odd_q[2] : odd_i[2];
  assign tap_8  = filter_q_pass ? odd_q[3] : odd_i[3];
  assign tap_10 = filter_q_pass ? odd_q[4] : odd_i[4];

  always_ff @(posedge pipe_clk) begin
    outer <= 18'sd3 * (18'(tap_0) + 18'(tap_10)) - 18'sd25 * (18'(tap_2) + 18'(tap_8));
    inner <= 22'sd150 * (22'(tap_4) + 22'(tap_6)) + (22'(tap_5) <<< 8) + 22'sd256;
  end

  // Output
  // The I result waits a cycle for the Q result, so that both change together.
  logic signed [21:0] total;
  logic signed [11:0] pending_i;

  assign total = 22'(outer) + inner;

  always_ff @(posedge pipe_clk) begin
    if (partial_i_valid) begin
      pending_i <= saturate(total[21:9]);
    end
    if (partial_q_valid) begin
      dec_i <= pending_i;
      dec_q <= saturate(total[21:9]);
    end
  end

  // Arithmetic
  function automatic logic signed [11:0] saturate(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'sd2047;
    end else if (value < -13'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

endmodule
