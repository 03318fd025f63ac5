// One radix-2 stage of the pipelined SSS Hadamard transform
module cse_sss_fht_stage #(
  parameter int DELAY = 16,
  parameter int WIDTH = 14,
  parameter int START = 0
) (
  input  logic                    clk,
  input  logic [6:0]              step,
  input  logic signed [WIDTH-1:0] in_value,
  output logic signed [WIDTH:0]   out_value
);

  logic signed [WIDTH:0] line [DELAY];
  logic signed [WIDTH:0] oldest;
  logic signed [WIDTH:0] widened;
  logic signed [WIDTH:0] stored;
  logic signed [WIDTH:0] result;
  logic [6:0]            local_step;
  logic                  butterfly;

  assign local_step = step - 7'(START);
  assign butterfly = (local_step & 7'(DELAY)) != 7'd0;
  assign oldest = line[DELAY-1];
  assign widened = (WIDTH+1)'(in_value);

  always_comb begin
    if (butterfly) begin
      result = oldest + widened;
      stored = oldest - widened;
    end else begin
      result = oldest;
      stored = widened;
    end
  end

  always_ff @(posedge clk) begin
    line[0] <= stored;
    for (int k = 1; k < DELAY; k++) begin
      line[k] <= line[k-1];
    end
    out_value <= result;
  end

endmodule
