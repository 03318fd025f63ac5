// Length-31 Gold sequence generator, eight steps a cycle
module cse_pbch_gold (
  input  logic        clk,
  input  logic        load,
  input  logic [30:0] init,
  input  logic        advance,
  output logic [7:0]  bits
);

  logic [30:0] x1;
  logic [30:0] x2;
  logic [7:0]  x1_next;
  logic [7:0]  x2_next;

  // Eight new bits of each register, all from the current state
  always_comb begin
    for (int step = 0; step < 8; step++) begin
      x1_next[step] = x1[step + 3] ^ x1[step];
      x2_next[step] = x2[step + 3] ^ x2[step + 2] ^ x2[step + 1] ^ x2[step];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x1 <= 31'd1;
      x2 <= init;
    end else if (advance) begin
      x1 <= {x1_next, x1[30:8]};
      x2 <= {x2_next, x2[30:8]};
    end
  end

  assign bits = x1[7:0] ^ x2[7:0];

endmodule
