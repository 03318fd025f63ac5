// Formal model of the kit's latch-based clock gate
// The proof script turns every flop behind this latch and AND into a flop on
// clk with the gate input as its clock enable, so that a gated flop updates
// only in cycles whose enable was 1, and the proof runs on one clock.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
