// Transmit-diversity equalizer and QPSK LLRs
//
// One complex multiply conj(h) y is issued per cycle, so a pair of data REs
// takes four cycles with two or four ports and two cycles with one port.
// Products are registered, then summed into P, then combined into x0 and
// x1, then shifted and clamped into LLRs, and the four LLRs of a pair leave
// as one word. The same multiplier works out the four port energies of the
// automatic port count.
module cse_pbch_equalizer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      ports,
  input  logic [3:0]      llr_shift,
  input  logic [4*14-1:0] h_i,
  input  logic [4*14-1:0] h_q,
  input  logic            pair_valid,
  output logic            pair_ready,
  input  logic [47:0]     pair,
  input  logic            pair_odd,
  input  logic            energy_start,
  output logic            energy_done,
  output logic [1:0]      energy_ports,
  output logic            word_valid,
  output logic [31:0]     word,
  output logic            busy
);

  // Op codes of the combine stage
  localparam logic [2:0] OP_FIRST  = 3'd0;
  localparam logic [2:0] OP_X0     = 3'd1;
  localparam logic [2:0] OP_X1     = 3'd2;
  localparam logic [2:0] OP_SINGLE = 3'd3;
  localparam logic [2:0] OP_ENERGY = 3'd4;

  logic        issue_busy;
  logic        issue_energy;
  logic [1:0]  issue_index;
  logic [1:0]  issue_last;
  logic        issue_final;
  logic        pair_take;
  logic [23:0] y0;
  logic [23:0] y1;
  logic        odd;

  logic        multi_port;
  logic [1:0]  port_a;
  logic [1:0]  port_b;
  logic [1:0]  op_port;
  logic [23:0] op_y;
  logic [2:0]  op_code;
  logic        op_x1;

  logic               operand_valid;
  logic [2:0]         operand_code;
  logic               operand_x1;
  logic [1:0]         operand_index;
  logic signed [13:0] operand_h_i;
  logic signed [13:0] operand_h_q;
  logic signed [11:0] operand_y_i;
  logic signed [11:0] operand_y_q;

  logic               product_valid;
  logic [2:0]         product_code;
  logic               product_x1;
  logic [1:0]         product_index;
  logic signed [25:0] product_ii;
  logic signed [25:0] product_qq;
  logic signed [25:0] product_iq;
  logic signed [25:0] product_qi;

  logic               sum_valid;
  logic [2:0]         sum_code;
  logic               sum_x1;
  logic [1:0]         sum_index;
  logic signed [26:0] sum_re;
  logic signed [26:0] sum_im;

  logic signed [26:0] hold_re;
  logic signed [26:0] hold_im;
  logic               two_ports;
  logic signed [29:0] energy_total;

  logic               x_valid;
  logic               x_is_x1;
  logic signed [27:0] x_re;
  logic signed [27:0] x_im;

  logic               llr_valid;
  logic               llr_is_x1;
  logic [15:0]        llr_pair;
  logic [15:0]        low_half;

  // Issue
  assign multi_port  = (ports == 2'd2) || (ports == 2'd3);
  assign issue_last  = (issue_energy || multi_port) ? 2'd3 : 2'd1;
  assign issue_final = issue_busy && (issue_index == issue_last);
  assign pair_ready  = !issue_busy || (issue_final && !issue_energy);
  assign pair_take   = pair_valid && pair_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_busy   <= 1'b0;
      issue_energy <= 1'b0;
      issue_index  <= 2'd0;
    end else if (pair_take) begin
      issue_busy   <= 1'b1;
      issue_energy <= 1'b0;
      issue_index  <= 2'd0;
    end else if (energy_start && !issue_busy) begin
      issue_busy   <= 1'b1;
      issue_energy <= 1'b1;
      issue_index  <= 2'd0;
    end else if (issue_final) begin
      issue_busy   <= 1'b0;
      issue_index  <= 2'd0;
    end else if (issue_busy) begin
      issue_index  <= issue_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_take) begin
      y0  <= pair[23:0];
      y1  <= pair[47:24];
      odd <= pair_odd;
    end
  end

  // Four ports alternate between (h0, h2) and (h1, h3) pair by pair.
  always_comb begin
    port_a = 2'd0;
    port_b = 2'd1;
    if (ports == 2'd3) begin
      port_a = odd ? 2'd1 : 2'd0;
      port_b = odd ? 2'd3 : 2'd2;
    end
  end

  always_comb begin
    op_port = port_a;
    op_y    = y0;
    op_code = OP_SINGLE;
    op_x1   = 1'b0;
    if (issue_energy) begin
      op_port = issue_index;
      op_y    = {h_i[14*issue_index + 2 +: 12], h_q[14*issue_index + 2 +: 12]};
      op_code = OP_ENERGY;
    end else if (multi_port) begin
      case (issue_index)
        2'd0: begin
          op_port = port_a;
          op_y    = y0;
          op_code = OP_FIRST;
        end
        2'd1: begin
          op_port = port_b;
          op_y    = y1;
          op_code = OP_X0;
        end
        2'd2: begin
          op_port = port_a;
          op_y    = y1;
          op_code = OP_FIRST;
        end
        default: begin
          op_port = port_b;
          op_y    = y0;
          op_code = OP_X1;
          op_x1   = 1'b1;
        end
      endcase
    end else begin
      op_y  = issue_index[0] ? y1 : y0;
      op_x1 = issue_index[0];
    end
  end

  // Operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_busy) begin
      operand_code  <= op_code;
      operand_x1    <= op_x1;
      operand_index <= issue_index;
      operand_h_i   <= h_i[14*op_port +: 14];
      operand_h_q   <= h_q[14*op_port +: 14];
      operand_y_i   <= op_y[23:12];
      operand_y_q   <= op_y[11:0];
    end
  end

  // Products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_code  <= operand_code;
      product_x1    <= operand_x1;
      product_index <= operand_index;
      product_ii    <= operand_h_i * operand_y_i;
      product_qq    <= operand_h_q * operand_y_q;
      product_iq    <= operand_h_i * operand_y_q;
      product_qi    <= operand_h_q * operand_y_i;
    end
  end

  // P = conj(h) y
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_code  <= product_code;
      sum_x1    <= product_x1;
      sum_index <= product_index;
      sum_re    <= 27'(product_ii) + 27'(product_qq);
      sum_im    <= 27'(product_iq) - 27'(product_qi);
    end
  end

  // Combine into x0 and x1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= sum_valid && (sum_code != OP_FIRST) && (sum_code != OP_ENERGY);
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      x_is_x1 <= sum_x1;
      case (sum_code)
        OP_X0: begin
          x_re <= 28'(hold_re) + 28'(sum_re);
          x_im <= 28'(hold_im) - 28'(sum_im);
        end
        OP_X1: begin
          x_re <= 28'(hold_re) - 28'(sum_re);
          x_im <= 28'(hold_im) + 28'(sum_im);
        end
        default: begin
          x_re <= 28'(sum_re);
          x_im <= 28'(sum_im);
        end
      endcase
    end
  end

  // The hold register keeps the first product of a pair, or the running
  // energy sums E0 + E1 (real part) and E2 (imaginary part).
  assign energy_total = 30'(hold_im) + 30'(sum_re);

  always_ff @(posedge clk) begin
    if (sum_valid && sum_code == OP_FIRST) begin
      hold_re <= sum_re;
      hold_im <= sum_im;
    end else if (sum_valid && sum_code == OP_ENERGY) begin
      case (sum_index)
        2'd0: hold_re <= sum_re;
        2'd1: hold_re <= hold_re + sum_re;
        2'd2: hold_im <= sum_re;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      two_ports    <= 1'b0;
      energy_done  <= 1'b0;
      energy_ports <= 2'd1;
    end else begin
      energy_done <= sum_valid && (sum_code == OP_ENERGY) && (sum_index == 2'd3);
      if (sum_valid && sum_code == OP_ENERGY && sum_index == 2'd1) begin
        two_ports <= {sum_re, 3'b000} > 30'(hold_re);
      end
      if (sum_valid && sum_code == OP_ENERGY && sum_index == 2'd3) begin
        if ({energy_total, 3'b000} > 33'(hold_re)) begin
          energy_ports <= 2'd3;
        end else if (two_ports) begin
          energy_ports <= 2'd2;
        end else begin
          energy_ports <= 2'd1;
        end
      end
    end
  end

  // LLRs
  function automatic logic [7:0] to_llr(input logic signed [27:0] value, input logic [3:0] shift);
    logic signed [27:0] scaled;
    scaled = (value >>> 4) >>> shift;
    if (scaled > 28'sd127) begin
      return 8'd127;
    end else if (scaled < -28'sd127) begin
      return 8'h81;
    end
    return scaled[7:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid) begin
      llr_is_x1 <= x_is_x1;
      llr_pair  <= {to_llr(x_im, llr_shift), to_llr(x_re, llr_shift)};
    end
  end

  // Words of four LLRs, x0 in the low half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= llr_valid && llr_is_x1;
    end
  end

  always_ff @(posedge clk) begin
    if (llr_valid && !llr_is_x1) begin
      low_half <= llr_pair;
    end
    if (llr_valid && llr_is_x1) begin
      word <= {llr_pair, low_half};
    end
  end

  assign busy = issue_busy | operand_valid | product_valid | sum_valid | x_valid | llr_valid | word_valid | energy_done;

endmodule
