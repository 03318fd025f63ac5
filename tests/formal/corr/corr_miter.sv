// The PSS correlator against release 1.1's, from the same inputs. The outputs
// must agree in every cycle. The other assertions are the induction's
// invariants: the old line is the new line rotated by the tap count, the new
// head registers hold the old heads, and every lane and pipeline register
// that a later result reads is equal in both copies.
module corr_miter (
  input  logic        clk,
  input  logic        rst_n_free,
  input  logic        clear,
  input  logic        dec_valid,
  input  logic [11:0] dec_i,
  input  logic [11:0] dec_q
);

  localparam int LANES = 2;

  // Reset
  // rst_n is low in the first cycle and free after it, one value a cycle.
  // In the block it comes from a reset synchronizer on clk and changes only
  // after clock edges. Each copy sees its asynchronous reset in the cycle it
  // is asserted, and the reset values hold until the edge after its release.
  logic started;
  logic rst_n;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started & rst_n_free;

  // Correlators
  logic        energy_valid_new;
  logic [71:0] energy_new;
  logic [7:0]  sample_cycles_new;
  logic        energy_valid_ref;
  logic [71:0] energy_ref;
  logic [7:0]  sample_cycles_ref;

  cse_pss_corr #(
    .CORR_LANES (LANES)
  ) u_new (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .clear         (clear),
    .dec_valid     (dec_valid),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .energy_valid  (energy_valid_new),
    .energy        (energy_new),
    .sample_cycles (sample_cycles_new)
  );

  cse_pss_corr_ref #(
    .CORR_LANES (LANES)
  ) u_ref (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .clear         (clear),
    .dec_valid     (dec_valid),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .energy_valid  (energy_valid_ref),
    .energy        (energy_ref),
    .sample_cycles (sample_cycles_ref)
  );

  // Outputs
  always_comb begin
    energy_valid_equal : assert (energy_valid_new == energy_valid_ref);
    sample_cycles_equal : assert (sample_cycles_new == sample_cycles_ref);
    if (energy_valid_new) begin
      energy_equal : assert (energy_new == energy_ref);
    end
  end

  // Control of the new copy
  logic       rotating;
  logic       flushing;
  logic [6:0] tap_count;
  logic [3:0] tap;
  logic [4:0] flush_left;
  logic       product_valid;
  logic       product_first;
  logic       product_last;
  logic [2:0] product_round;
  logic       pass_active;
  logic [2:0] pass_round;
  logic       pass_lane;
  logic [3:0] pass_unit;
  logic       absolute_valid;
  logic [3:0] absolute_unit;
  logic       magnitude_valid;
  logic [3:0] magnitude_unit;

  assign rotating        = u_new.rotating;
  assign flushing        = u_new.flushing;
  assign tap_count       = u_new.tap_count;
  assign tap             = u_new.tap_count[3:0];
  assign flush_left      = u_new.flush_left;
  assign product_valid   = u_new.product_valid;
  assign product_first   = u_new.product_first;
  assign product_last    = u_new.product_last;
  assign product_round   = u_new.product_round;
  assign pass_active     = u_new.pass_active;
  assign pass_round      = u_new.pass_round;
  assign pass_lane       = u_new.pass_lane;
  assign pass_unit       = u_new.pass_unit;
  assign absolute_valid  = u_new.absolute_valid;
  assign absolute_unit   = {u_new.absolute_root, u_new.absolute_segment};
  assign magnitude_valid = u_new.magnitude_valid;
  assign magnitude_unit  = {u_new.magnitude_root, u_new.magnitude_segment};

  // Control registers
  // Both copies have the same sequencing logic and the same reset, so their
  // control registers agree from the first reset on.
  logic control_same;

  assign control_same = u_new.incoming_valid == u_ref.incoming_valid
                      && u_new.rotating == u_ref.rotating
                      && u_new.tap_count == u_ref.tap_count
                      && u_new.flush_left == u_ref.flush_left
                      && u_new.sample_cycles == u_ref.sample_cycles
                      && u_new.product_valid == u_ref.product_valid
                      && u_new.product_first == u_ref.product_first
                      && u_new.product_last == u_ref.product_last
                      && u_new.product_round == u_ref.product_round
                      && u_new.pass_active == u_ref.pass_active
                      && u_new.pass_round == u_ref.pass_round
                      && u_new.pass_lane == u_ref.pass_lane
                      && u_new.absolute_valid == u_ref.absolute_valid
                      && u_new.magnitude_valid == u_ref.magnitude_valid
                      && u_new.energy_valid == u_ref.energy_valid;

  // A rotation runs for tap counts 0 to 95 and leaves the count at 96, and a
  // flush counts down from 16. A rotation can only start when no flush runs,
  // and a clear stops a rotation as it starts a flush.
  always_comb begin
    control_equal : assert (control_same);
    tap_range : assert (tap_count <= 7'd96 && (!rotating || tap_count <= 7'd95));
    flush_range : assert (flush_left <= 5'd16);
    rotate_or_flush : assert (!(rotating && flushing));
    if (u_new.incoming_valid) begin
      incoming_equal : assert (u_new.incoming == u_ref.incoming);
    end
  end

  // Product flags
  // The product stage follows the rotation by one cycle, so after tap 0 of a
  // rotation the products are valid, and first and last are exclusive.
  always_comb begin
    if (rotating && tap_count != 7'd0) begin
      products_follow_taps : assert (product_valid);
    end
    if (product_first) begin
      product_first_valid : assert (product_valid);
    end
    if (product_last) begin
      product_last_valid : assert (product_valid && !product_first);
    end
  end

  // Delay lines
  // Between samples both lines are equal. In a rotation the old line has
  // turned by the tap count, so its register k holds the new line's register
  // k + tap. In a flush, registers from flush_left up are zero in both, so
  // both lines are zero when the flush ends, whatever a clear interrupted.
  // The head registers load tap t + 1 in tap cycle t, and the old heads are
  // register 0 of the old line, which holds the new line's register t.
  //
  // Each segment has its own assertions, so that the proof can take the
  // segments one at a time. A segment only reads the next one, at a start.
  for (genvar g = 0; g < 4; g++) begin : g_segment
    logic        still_equal;
    logic        flushed;
    logic [15:0] rotated;
    logic [15:0] fetched;

    always_comb begin
      still_equal = 1'b1;
      flushed     = 1'b1;
      for (int k = 0; k < 16; k++) begin
        still_equal &= u_ref.line[g][k] == u_new.line[g][k];
        if (k >= int'(flush_left)) begin
          flushed &= u_ref.line[g][k] == 24'd0 && u_new.line[g][k] == 24'd0;
        end
      end
      for (int t = 0; t < 16; t++) begin
        rotated[t] = 1'b1;
        for (int k = 0; k < 16; k++) begin
          rotated[t] &= u_ref.line[g][k] == u_new.line[g][(k + t) % 16];
        end
        fetched[t] = u_new.heads[24*g +: 24] == u_new.line[g][t];
      end
    end

    always_comb begin
      if (!rotating && !flushing) begin
        line_equal : assert (still_equal);
      end
      if (flushing) begin
        line_flush : assert (flushed);
      end
      if (rotating) begin
        line_rotation : assert (rotated[tap]);
        head_register : assert (fetched[tap]);
        head_equal : assert (u_new.heads[24*g +: 24] == u_ref.heads[24*g +: 24]);
      end
    end
  end

  // Lanes
  // The coefficients are fetched at the start and in every tap cycle, the
  // products follow from equal heads, and a sum carried into the next
  // product was built from equal products since product_first.
  //
  // The solvers did not show in 15 minutes that two copies of the product
  // arithmetic agree on equal inputs, so we assume it. It holds because both
  // copies are the unchanged lane, whose product registers load a function
  // of head_i, head_q and the four coefficient registers alone. The proof
  // script checks that list against the lane's netlist.
  logic [LANES-1:0] product_inputs_equal;

  initial product_inputs_equal = '0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge clk) begin
      product_inputs_equal[l] <= u_new.datapath_enable && u_ref.datapath_enable
                                 && u_new.g_lane[l].u_lane.head_i == u_ref.g_lane[l].u_lane.head_i
                                 && u_new.g_lane[l].u_lane.head_q == u_ref.g_lane[l].u_lane.head_q
                                 && u_new.g_lane[l].u_lane.coef_i_negative == u_ref.g_lane[l].u_lane.coef_i_negative
                                 && u_new.g_lane[l].u_lane.coef_q_negative == u_ref.g_lane[l].u_lane.coef_q_negative
                                 && u_new.g_lane[l].u_lane.coef_i_magnitude == u_ref.g_lane[l].u_lane.coef_i_magnitude
                                 && u_new.g_lane[l].u_lane.coef_q_magnitude == u_ref.g_lane[l].u_lane.coef_q_magnitude;
    end

    always_comb begin
      if (product_inputs_equal[l]) begin
        product_function : assume (u_new.g_lane[l].u_lane.product_i == u_ref.g_lane[l].u_lane.product_i
                                   && u_new.g_lane[l].u_lane.product_q == u_ref.g_lane[l].u_lane.product_q);
      end
    end

    always_comb begin
      if (rotating) begin
        lane_coefficients : assert (u_new.g_lane[l].u_lane.coef_i_negative == u_ref.g_lane[l].u_lane.coef_i_negative
                                    && u_new.g_lane[l].u_lane.coef_q_negative == u_ref.g_lane[l].u_lane.coef_q_negative
                                    && u_new.g_lane[l].u_lane.coef_i_magnitude == u_ref.g_lane[l].u_lane.coef_i_magnitude
                                    && u_new.g_lane[l].u_lane.coef_q_magnitude == u_ref.g_lane[l].u_lane.coef_q_magnitude);
      end
      if (product_valid) begin
        lane_products : assert (u_new.g_lane[l].u_lane.product_i == u_ref.g_lane[l].u_lane.product_i
                                && u_new.g_lane[l].u_lane.product_q == u_ref.g_lane[l].u_lane.product_q);
      end
      if (product_valid && !product_first) begin
        lane_sums : assert (u_new.g_lane[l].u_lane.sum_i == u_ref.g_lane[l].u_lane.sum_i
                            && u_new.g_lane[l].u_lane.sum_q == u_ref.g_lane[l].u_lane.sum_q);
      end
      if (pass_active) begin
        lane_results : assert (u_new.g_lane[l].u_lane.result_i == u_ref.g_lane[l].u_lane.result_i
                               && u_new.g_lane[l].u_lane.result_q == u_ref.g_lane[l].u_lane.result_q);
      end
    end
  end

  // Magnitude stages
  // The unit tags follow the pass, which both copies run alike.
  always_comb begin
    if (absolute_valid) begin
      absolute_tags : assert (u_new.absolute_root == u_ref.absolute_root
                              && u_new.absolute_segment == u_ref.absolute_segment);
      absolute_equal : assert (u_new.absolute_i == u_ref.absolute_i
                               && u_new.absolute_q == u_ref.absolute_q);
    end
    if (magnitude_valid) begin
      magnitude_tags : assert (u_new.magnitude_root == u_ref.magnitude_root
                               && u_new.magnitude_segment == u_ref.magnitude_segment);
      magnitude_equal : assert (u_new.magnitude == u_ref.magnitude);
    end
  end

  // Root energies
  // The root energies have no reset and are equal only once segment 0 of
  // the root has overwritten them. root_energy_defined records that. It
  // never clears, because every later update adds equal magnitudes.
  logic [2:0] root_energy_defined;

  initial root_energy_defined = 3'd0;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (magnitude_valid && magnitude_unit == 4'(4 * r)) begin
        root_energy_defined[r] <= 1'b1;
      end
    end
  end

  // Root r's segment 0 is unit 4r, lane 0 of round 2r. Its tap 15 is tap
  // count 32r + 15, so it is in the product stage's last cycle at tap count
  // 32r + 16, in the pass at 32r + 17, at the absolute values at 32r + 18
  // and at the magnitude at 32r + 19. Any unit of a later round, or lane 1
  // of the same round one stage behind, finds the root defined.
  for (genvar r = 0; r < 3; r++) begin : g_root
    always_comb begin
      if (root_energy_defined[r]) begin
        root_energy_equal : assert (u_new.root_energy[r] == u_ref.root_energy[r]);
      end

      if (rotating && tap_count == 7'(32 * r + 16)) begin
        segment_zero_product : assert (product_last && product_round == 3'(2 * r));
      end
      if (rotating && tap_count == 7'(32 * r + 17)) begin
        segment_zero_pass : assert (pass_active && pass_round == 3'(2 * r) && pass_lane == 1'b0);
      end
      if (rotating && tap_count == 7'(32 * r + 18)) begin
        segment_zero_absolute : assert (absolute_valid && absolute_unit == 4'(4 * r));
      end
      if (rotating && tap_count == 7'(32 * r + 19)) begin
        segment_zero_magnitude : assert (magnitude_valid && magnitude_unit == 4'(4 * r));
      end

      if (rotating && tap_count >= 7'(32 * r + 20)) begin
        defined_in_rotation : assert (root_energy_defined[r]);
      end
      if (product_valid && !rotating) begin
        defined_after_rotation : assert (root_energy_defined[r]);
      end
      if (product_last && product_round >= 3'(2 * r + 1)) begin
        defined_at_product : assert (root_energy_defined[r]);
      end
      if (pass_active && pass_unit >= 4'(4 * r + 2)) begin
        defined_at_pass : assert (root_energy_defined[r]);
      end
      if (pass_active && pass_unit == 4'(4 * r + 1)) begin
        defined_behind_pass : assert (root_energy_defined[r] || (absolute_valid && absolute_unit == 4'(4 * r)));
      end
      if (absolute_valid && absolute_unit >= 4'(4 * r + 2)) begin
        defined_at_absolute : assert (root_energy_defined[r]);
      end
      if (absolute_valid && absolute_unit == 4'(4 * r + 1)) begin
        defined_behind_absolute : assert (root_energy_defined[r] || (magnitude_valid && magnitude_unit == 4'(4 * r)));
      end
      if (magnitude_valid && magnitude_unit > 4'(4 * r)) begin
        defined_at_magnitude : assert (root_energy_defined[r]);
      end
    end
  end

endmodule
