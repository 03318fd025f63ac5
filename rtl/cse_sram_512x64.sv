// Single-port 512x64 SRAM with a registered read port that holds its word
// until the next read returns
module cse_sram_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_dout;

  // A_DLY is tied high as the datasheet asks; the BIST port is unused.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read data flop right at the macro pins. It loads only in the cycle
  // after a read port cycle, when the macro's output holds the word read,
  // so that it keeps its word between reads and synthesis can gate it.
  logic read_return;

  always_ff @(posedge clk) begin
    read_return <= enable & ~write;
    if (read_return) begin
      rdata <= macro_dout;
    end
  end

endmodule
