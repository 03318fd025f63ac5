// The correlator gives the energies of the three PSS roots for every
// decimated sample, each the sum of four 16-tap segment magnitudes. The lanes
// share the 12 (root, segment) units of a sample in rounds of 16 tap cycles.
// The delay line of four 16-tap segments stands still between samples, and
// one head register a segment fetches tap t of its segment one cycle ahead,
// so that in tap cycle t every head shows tap t. After each round the lane
// results pass one per cycle through the magnitude stages into the root
// energies.
module cse_pss_corr #(
  parameter int CORR_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic        dec_valid,
  input  logic [11:0] dec_i,
  input  logic [11:0] dec_q,
  output logic        energy_valid,
  output logic [71:0] energy,
  output logic [7:0]  sample_cycles
);

  localparam int UNITS      = 12;
  localparam int ROUNDS     = (UNITS + CORR_LANES - 1) / CORR_LANES;
  localparam int TAP_CYCLES = 16 * ROUNDS;
  localparam int LANE_BITS  = $clog2(CORR_LANES);

  // Incoming sample
  logic [23:0] incoming;
  logic        incoming_valid;

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      incoming <= {dec_i, dec_q};
    end
  end

  // Line sequencing
  logic       start;
  logic       rotating;
  logic [6:0] tap_count;
  logic [4:0] flush_left;
  logic       flushing;
  logic       tap_done;

  assign flushing = flush_left != 5'd0;
  assign start    = incoming_valid & ~rotating & ~flushing & ~clear;
  assign tap_done = tap_count == 7'(TAP_CYCLES - 1);

  // A reset flushes the line like a clear, so that it never holds unknown values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
      rotating       <= 1'b0;
      tap_count      <= 7'd0;
      flush_left     <= 5'd16;
      sample_cycles  <= 8'd0;
    end else if (clear) begin
      incoming_valid <= 1'b0;
      rotating       <= 1'b0;
      tap_count      <= 7'd0;
      flush_left     <= 5'd16;
    end else begin
      incoming_valid <= dec_valid | (incoming_valid & ~start);
      if (flushing) begin
        flush_left <= flush_left - 5'd1;
      end
      if (start) begin
        rotating  <= 1'b1;
        tap_count <= 7'd0;
      end else if (rotating) begin
        tap_count <= tap_count + 7'd1;
        if (tap_done) begin
          rotating      <= 1'b0;
          sample_cycles <= 8'(tap_count) + 8'd1;
        end
      end
    end
  end

  // Clock gates
  logic line_enable;
  logic datapath_enable;
  logic line_clk;
  logic datapath_clk;
  logic product_valid;
  logic pass_active;
  logic absolute_valid;
  logic magnitude_valid;

  assign line_enable     = start | flushing;
  assign datapath_enable = start | rotating | product_valid | pass_active | absolute_valid | magnitude_valid;

  cse_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  cse_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // Delay line
  // Register k of segment g holds w(16g + k). The line moves only when a
  // sample enters or a flush clears it: every register takes its
  // successor's value, and register 15 of a segment takes the next
  // segment's register 0, the incoming sample or zero.
  logic [23:0]     line [4][16];
  logic [23:0]     tail [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      if (flushing) begin
        tail[g] = 24'd0;
      end else if (g == 3) begin
        tail[g] = incoming;
      end else begin
        tail[g] = line[g+1][0];
      end
    end
  end

  always_ff @(posedge line_clk) begin
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < 15; k++) begin
        line[g][k] <= line[g][k+1];
      end
      line[g][15] <= tail[g];
    end
  end

  // Tap control
  logic [2:0] tap_round;
  logic [3:0] tap;
  logic [6:0] fetch_count;
  logic [2:0] fetch_round;
  logic [3:0] fetch_tap;
  logic       product_first;
  logic       product_last;
  logic [2:0] product_round;

  assign tap_round   = tap_count[6:4];
  assign tap         = tap_count[3:0];
  assign fetch_count = start ? 7'd0 : tap_count + 7'd1;
  assign fetch_round = fetch_count[6:4];
  assign fetch_tap   = fetch_count[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      product_round <= 3'd0;
    end else if (clear) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= rotating;
      product_first <= rotating & (tap == 4'd0);
      product_last  <= rotating & (tap == 4'd15);
      product_round <= tap_round;
    end
  end

  // Segment heads
  // Each head register loads tap fetch_tap of its segment in the cycle
  // before tap cycle fetch_tap. In the start cycle the line shifts at the
  // same edge, so tap 0 is then the register that is about to become
  // register 0.
  logic [4*24-1:0] heads;
  logic            head_load;

  assign head_load = start | rotating;

  always_ff @(posedge clk) begin
    if (head_load) begin
      for (int g = 0; g < 4; g++) begin
        heads[24*g +: 24] <= start ? line[g][1] : line[g][fetch_tap];
      end
    end
  end

  // Lanes
  logic signed [19:0] result_i [CORR_LANES];
  logic signed [19:0] result_q [CORR_LANES];

  for (genvar l = 0; l < CORR_LANES; l++) begin : g_lane
    cse_pss_lane #(
      .LANE   (l),
      .LANES  (CORR_LANES),
      .ROUNDS (ROUNDS)
    ) u_lane (
      .clk           (datapath_clk),
      .heads         (heads),
      .fetch_round   (fetch_round),
      .fetch_tap     (fetch_tap),
      .tap_round     (tap_round),
      .product_first (product_first),
      .product_last  (product_last),
      .result_i      (result_i[l]),
      .result_q      (result_q[l])
    );
  end

  // Result pass
  logic [2:0]           pass_round;
  logic [LANE_BITS-1:0] pass_lane;
  logic [3:0]           pass_unit;
  logic                 pass_last_lane;

  assign pass_unit      = 4'(pass_round) * 4'(CORR_LANES) + 4'(pass_lane);
  assign pass_last_lane = pass_lane == LANE_BITS'(CORR_LANES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_round  <= 3'd0;
      pass_lane   <= '0;
    end else if (clear) begin
      pass_active <= 1'b0;
    end else if (product_last) begin
      pass_active <= 1'b1;
      pass_round  <= product_round;
      pass_lane   <= '0;
    end else if (pass_active) begin
      if (pass_last_lane) begin
        pass_active <= 1'b0;
      end else begin
        pass_lane <= pass_lane + 1'b1;
      end
    end
  end

  // Absolute values
  logic signed [19:0] pass_i;
  logic signed [19:0] pass_q;
  logic [18:0]        absolute_i;
  logic [18:0]        absolute_q;
  logic [1:0]         absolute_root;
  logic [1:0]         absolute_segment;

  assign pass_i = result_i[pass_lane];
  assign pass_q = result_q[pass_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_valid <= 1'b0;
    end else if (clear) begin
      absolute_valid <= 1'b0;
    end else begin
      absolute_valid <= pass_active & (pass_unit < 4'(UNITS));
    end
  end

  always_ff @(posedge datapath_clk) begin
    absolute_i       <= absolute(pass_i);
    absolute_q       <= absolute(pass_q);
    absolute_root    <= pass_unit[3:2];
    absolute_segment <= pass_unit[1:0];
  end

  // Magnitude
  logic [18:0] larger;
  logic [18:0] smaller;
  logic [19:0] magnitude;
  logic [1:0]  magnitude_root;
  logic [1:0]  magnitude_segment;

  assign larger  = (absolute_i > absolute_q) ? absolute_i : absolute_q;
  assign smaller = (absolute_i > absolute_q) ? absolute_q : absolute_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else if (clear) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= absolute_valid;
    end
  end

  always_ff @(posedge datapath_clk) begin
    magnitude         <= 20'(larger) + 20'(smaller >> 1);
    magnitude_root    <= absolute_root;
    magnitude_segment <= absolute_segment;
  end

  // Root energies
  logic [23:0] root_energy [3];
  logic [23:0] root_energy_next [3];
  logic        sample_done;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      root_energy_next[r] = root_energy[r];
      if (magnitude_valid && int'(magnitude_root) == r) begin
        if (magnitude_segment == 2'd0) begin
          root_energy_next[r] = 24'(magnitude);
        end else begin
          root_energy_next[r] = root_energy[r] + 24'(magnitude);
        end
      end
    end
  end

  assign sample_done = magnitude_valid & (magnitude_root == 2'd2) & (magnitude_segment == 2'd3) & ~clear;

  always_ff @(posedge datapath_clk) begin
    if (magnitude_valid) begin
      for (int r = 0; r < 3; r++) begin
        root_energy[r] <= root_energy_next[r];
      end
    end
    if (sample_done) begin
      energy <= {root_energy_next[2], root_energy_next[1], root_energy_next[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= sample_done;
    end
  end

  // Arithmetic
  function automatic logic [18:0] absolute(input logic signed [19:0] value);
    logic signed [19:0] negated;
    negated = -value;
    return value[19] ? negated[18:0] : value[18:0];
  endfunction

endmodule
