// Accumulator read-modify-write engine for one single-port bank
//
// An update reads its word, adds the operand two cycles later when the read
// data arrives, and writes the result on the port in the next cycle. Updates
// are accepted at most every other cycle and never into the port cycle of a
// result write, so the only earlier update that a read can miss is the one
// read two cycles before it. When that one has the same address, the add
// stage takes the result register in place of the read data.
module cse_rmw #(
  parameter int FORMAT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [8:0]  upd_addr,
  input  logic [63:0] upd_operand,
  input  logic        upd_clear,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [8:0]  rd_addr,
  output logic        rd_data_valid,
  output logic [63:0] rd_data,
  output logic        res_valid,
  output logic [8:0]  res_addr,
  output logic [63:0] res_word,
  output logic        idle,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [8:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata
);

  logic        active;

  logic        issue_valid;
  logic [8:0]  issue_addr;
  logic [63:0] issue_operand;
  logic        issue_clear;

  logic        wait_valid;
  logic        wait_forward;

  logic        add_valid;
  logic [8:0]  add_addr;
  logic [63:0] add_operand;
  logic        add_use_read;
  logic        add_use_result;

  logic [63:0] stored_word;
  logic [63:0] sum_word;

  logic        read_issue;
  logic        read_wait;

  logic        update_take;
  logic        write_take;
  logic        read_take;

  // Ready from the second cycle out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  // Port arbitration
  // A result in the add stage owns the next port cycle. The issue check
  // spaces update reads two cycles apart.
  assign wr_ready  = active & ~add_valid;
  assign upd_ready = active & ~add_valid & ~wr_valid & ~issue_valid;
  assign rd_ready  = active & ~add_valid & ~wr_valid & ~(upd_valid & ~issue_valid);

  assign write_take  = wr_valid & wr_ready;
  assign update_take = upd_valid & upd_ready;
  assign read_take   = rd_valid & rd_ready;

  // SRAM port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
      sram_addr   <= '0;
    end else begin
      sram_enable <= add_valid | write_take | update_take | read_take;
      sram_write  <= add_valid | write_take;
      if (add_valid) begin
        sram_addr <= add_addr;
      end else if (write_take) begin
        sram_addr <= wr_addr;
      end else if (update_take) begin
        sram_addr <= upd_addr;
      end else if (read_take) begin
        sram_addr <= rd_addr;
      end
    end
  end

  // Write data loads only for a port write, a result or a plain write, and
  // holds between writes.
  always_ff @(posedge clk) begin
    if (add_valid | write_take) begin
      sram_wdata <= add_valid ? sum_word : wr_data;
    end
  end

  // Update pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid    <= 1'b0;
      wait_valid     <= 1'b0;
      wait_forward   <= 1'b0;
      add_valid      <= 1'b0;
      add_use_read   <= 1'b0;
      add_use_result <= 1'b0;
      res_valid      <= 1'b0;
    end else begin
      issue_valid    <= update_take;
      wait_valid     <= issue_valid;
      wait_forward   <= issue_valid & add_valid & (add_addr == issue_addr);
      add_valid      <= wait_valid;
      add_use_read   <= wait_valid & ~issue_clear & ~wait_forward;
      add_use_result <= wait_valid & ~issue_clear & wait_forward;
      res_valid      <= add_valid;
    end
  end

  // Update pipeline data
  // The next update is accepted two cycles later at the earliest, so the
  // issue registers still hold this one in its wait cycle, when the add
  // stage registers load it. The result address and word load with each
  // result and hold until the next, since the word is the forward source.
  always_ff @(posedge clk) begin
    if (update_take) begin
      issue_addr    <= upd_addr;
      issue_operand <= upd_operand;
      issue_clear   <= upd_clear;
    end
    if (wait_valid) begin
      add_addr    <= issue_addr;
      add_operand <= issue_operand;
    end
    if (add_valid) begin
      res_addr <= add_addr;
      res_word <= sum_word;
    end
  end

  // Add stage
  // The result register is the forward source, so the word select, the
  // alignment, the add and the renormalization form the one-cycle loop that
  // sets the clock.
  assign stored_word = ({64{add_use_read}} & sram_rdata) | ({64{add_use_result}} & res_word);

  if (FORMAT == 0) begin : g_block_float
    logic [3:0]  exponent;
    logic [9:0]  aligned [6];
    logic [10:0] lane_sum [6];
    logic        carry;

    assign exponent = stored_word[63:60];

    always_comb begin
      carry = 1'b0;
      for (int lane = 0; lane < 6; lane++) begin
        aligned[lane] = add_operand[10*lane +: 10] >> exponent;
        lane_sum[lane] = {1'b0, stored_word[10*lane +: 10]} + {1'b0, aligned[lane]};
        carry = carry | lane_sum[lane][10];
      end
    end

    // Renormalize
    // There is no saturation at exponent 15. A 10-bit addend aligns to zero
    // at exponent 10 and above, so a carry only occurs up to exponent 9 and
    // a word at exponent 10 or more no longer changes.
    always_comb begin
      sum_word[63:60] = exponent;
      for (int lane = 0; lane < 6; lane++) begin
        sum_word[10*lane +: 10] = lane_sum[lane][9:0];
      end
      if (carry) begin
        sum_word[63:60] = exponent + 4'd1;
        for (int lane = 0; lane < 6; lane++) begin
          sum_word[10*lane +: 10] = lane_sum[lane][10:1];
        end
      end
    end
  end else if (FORMAT == 1) begin : g_unsigned
    logic [16:0] lane_sum [4];

    always_comb begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_sum[lane] = {1'b0, stored_word[16*lane +: 16]} + {1'b0, add_operand[16*lane +: 16]};
        sum_word[16*lane +: 16] = lane_sum[lane][16] ? 16'hFFFF : lane_sum[lane][15:0];
      end
    end
  end else begin : g_signed
    logic [16:0] lane_sum [4];

    // Overflow shows as the two top bits of the 17-bit sum differing.
    always_comb begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_sum[lane] = {stored_word[16*lane + 15], stored_word[16*lane +: 16]}
                       + {add_operand[16*lane + 15], add_operand[16*lane +: 16]};
        case (lane_sum[lane][16:15])
          2'b01:   sum_word[16*lane +: 16] = 16'h7FFF;
          2'b10:   sum_word[16*lane +: 16] = 16'h8000;
          default: sum_word[16*lane +: 16] = lane_sum[lane][15:0];
        endcase
      end
    end
  end

  // Plain reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue    <= 1'b0;
      read_wait     <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read_issue    <= read_take;
      read_wait     <= read_issue;
      rd_data_valid <= read_wait;
    end
  end

  assign rd_data = sram_rdata;

  assign idle = ~(issue_valid | wait_valid | add_valid | res_valid);

  // Schedule checks
  // An update read must never share a cycle with the previous update read
  // or with a result write, or the forward from the result register misses.
  read_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(issue_valid && wait_valid));
  read_beside_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(issue_valid && res_valid));

endmodule
