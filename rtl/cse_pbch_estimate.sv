// CRS channel estimates of the four antenna ports
//
// Each pilot gives y conj(r), registered, and then adds into the sum of its
// role. The end of core symbol 0 keeps the port 0 and 1 estimates, and the
// end of core symbol 1 sets all four, two cycles later so that the last
// pilot is in.
module cse_pbch_estimate (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reset,
  input  logic          clear,
  input  logic          pilot_valid,
  input  logic          pilot_role_b,
  input  logic [1:0]    pilot_bits,
  input  logic [11:0]   pilot_i,
  input  logic [11:0]   pilot_q,
  input  logic          end_core0,
  input  logic          end_core1,
  output logic          busy,
  output logic [4*12-1:0] h_i,
  output logic [4*12-1:0] h_q
);

  logic               term_valid;
  logic               term_role_b;
  logic signed [13:0] term_i;
  logic signed [13:0] term_q;
  logic               end0_delay1;
  logic               end0_delay2;
  logic               end1_delay1;
  logic               end1_delay2;

  logic signed [16:0] sum_a_i;
  logic signed [16:0] sum_a_q;
  logic signed [16:0] sum_b_i;
  logic signed [16:0] sum_b_q;
  logic signed [11:0] port0_i;
  logic signed [11:0] port0_q;
  logic signed [11:0] port1_i;
  logic signed [11:0] port1_q;

  logic signed [12:0] y_i;
  logic signed [12:0] y_q;
  logic signed [12:0] term_ii;
  logic signed [12:0] term_qq;
  logic signed [12:0] term_qi;
  logic signed [12:0] term_iq;

  // y conj(r) with r = (1 - 2 c0) + j (1 - 2 c1)
  assign y_i = 13'(signed'(pilot_i));
  assign y_q = 13'(signed'(pilot_q));
  assign term_ii = pilot_bits[0] ? -y_i : y_i;
  assign term_qq = pilot_bits[1] ? -y_q : y_q;
  assign term_qi = pilot_bits[0] ? -y_q : y_q;
  assign term_iq = pilot_bits[1] ? y_i : -y_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid  <= 1'b0;
      end0_delay1 <= 1'b0;
      end0_delay2 <= 1'b0;
      end1_delay1 <= 1'b0;
      end1_delay2 <= 1'b0;
    end else begin
      term_valid  <= pilot_valid;
      end0_delay1 <= end_core0;
      end0_delay2 <= end0_delay1;
      end1_delay1 <= end_core1;
      end1_delay2 <= end1_delay1;
    end
  end

  always_ff @(posedge clk) begin
    if (pilot_valid) begin
      term_role_b <= pilot_role_b;
      term_i      <= 14'(term_ii) + 14'(term_qq);
      term_q      <= 14'(term_qi) + 14'(term_iq);
    end
  end

  // Sums per role
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      sum_a_i <= '0;
      sum_a_q <= '0;
      sum_b_i <= '0;
      sum_b_q <= '0;
    end else if (term_valid && !term_role_b) begin
      sum_a_i <= sum_a_i + 17'(term_i);
      sum_a_q <= sum_a_q + 17'(term_q);
    end else if (term_valid) begin
      sum_b_i <= sum_b_i + 17'(term_i);
      sum_b_q <= sum_b_q + 17'(term_q);
    end
  end

  // Estimates, each sum shifted right by 5
  always_ff @(posedge clk) begin
    if (reset) begin
      port0_i <= '0;
      port0_q <= '0;
      port1_i <= '0;
      port1_q <= '0;
    end else if (end0_delay2) begin
      port0_i <= sum_a_i[16:5];
      port0_q <= sum_a_q[16:5];
      port1_i <= sum_b_i[16:5];
      port1_q <= sum_b_q[16:5];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      h_i <= '0;
      h_q <= '0;
    end else if (end1_delay2) begin
      h_i <= {sum_a_i[16:5], sum_b_i[16:5], port1_i, port0_i};
      h_q <= {sum_a_q[16:5], sum_b_q[16:5], port1_q, port0_q};
    end
  end

  assign busy = pilot_valid | term_valid | end0_delay1 | end0_delay2 | end1_delay1 | end1_delay2;

endmodule
