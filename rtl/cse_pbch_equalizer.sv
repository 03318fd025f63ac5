// Transmit-diversity equalizer and QPSK LLRs
//
// Two 12x12 multipliers give one product pair a cycle, and every output
// component (Re x0, Im x0, Re x1, Im x1) is the sum of two products with one
// port or four with two or four ports. A pair of data REs therefore takes
// four or eight cycles. Products are registered, summed, combined over the
// two halves of a component, then shifted and clamped into an LLR, and the
// four LLRs of a pair leave as one word. The same datapath works out the
// four port energies of the automatic port count.
module cse_pbch_equalizer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      ports,
  input  logic [3:0]      llr_shift,
  input  logic [4*12-1:0] h_i,
  input  logic [4*12-1:0] h_q,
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

  logic        issue_busy;
  logic        issue_energy;
  logic [2:0]  issue_step;
  logic [2:0]  issue_last;
  logic        issue_final;
  logic        pair_take;
  logic [23:0] y0;
  logic [23:0] y1;
  logic        odd;

  logic        multi_port;
  logic [1:0]  port_a;
  logic [1:0]  port_b;
  logic [1:0]  component;
  logic        second_half;
  logic [1:0]  op_port;
  logic [23:0] op_y;
  logic        negate;
  logic signed [11:0] op_h_i;
  logic signed [11:0] op_h_q;

  logic               operand_valid;
  logic               operand_first;
  logic               operand_done;
  logic               operand_energy;
  logic [1:0]         operand_component;
  logic signed [11:0] operand_a_h;
  logic signed [11:0] operand_a_y;
  logic signed [11:0] operand_b_h;
  logic signed [11:0] operand_b_y;

  logic               product_valid;
  logic               product_first;
  logic               product_done;
  logic               product_energy;
  logic [1:0]         product_component;
  logic signed [23:0] product_a;
  logic signed [23:0] product_b;

  logic               sum_valid;
  logic               sum_first;
  logic               sum_done;
  logic               sum_energy;
  logic [1:0]         sum_component;
  logic signed [24:0] sum;

  logic signed [25:0] hold;
  logic signed [25:0] energy_b;
  logic               two_ports;
  logic [1:0]         energy_index;
  logic               energy_compare;

  logic               x_valid;
  logic [1:0]         x_component;
  logic signed [25:0] x;

  logic signed [25:0] scaled;
  logic               llr_valid;
  logic [1:0]         llr_component;
  logic [7:0]         llr;
  logic [23:0]        word_low;

  // Issue
  assign multi_port  = (ports == 2'd2) || (ports == 2'd3);
  assign issue_last  = (multi_port && !issue_energy) ? 3'd7 : 3'd3;
  assign issue_final = issue_busy && (issue_step == issue_last);
  assign pair_ready  = !issue_busy || (issue_final && !issue_energy);
  assign pair_take   = pair_valid && pair_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_busy   <= 1'b0;
      issue_energy <= 1'b0;
      issue_step   <= 3'd0;
    end else if (pair_take) begin
      issue_busy   <= 1'b1;
      issue_energy <= 1'b0;
      issue_step   <= 3'd0;
    end else if (energy_start && !issue_busy) begin
      issue_busy   <= 1'b1;
      issue_energy <= 1'b1;
      issue_step   <= 3'd0;
    end else if (issue_final) begin
      issue_busy   <= 1'b0;
      issue_step   <= 3'd0;
    end else if (issue_busy) begin
      issue_step   <= issue_step + 3'd1;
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

  // Operand choice
  // The first half of a component is conj(ha) times y0 (x0) or y1 (x1). The
  // second half is the hb term, taken with the sign that the conjugates of
  // the Alamouti combiner give, plus for Re x0 and Im x1 and minus for Im x0
  // and Re x1.
  assign component   = issue_energy ? 2'd0 : multi_port ? issue_step[2:1] : issue_step[1:0];
  assign second_half = multi_port && !issue_energy && issue_step[0];

  always_comb begin
    op_port = second_half ? port_b : port_a;
    op_y    = (second_half ^ component[1]) ? y1 : y0;
    negate  = second_half && (component == 2'd1 || component == 2'd2);
    if (issue_energy) begin
      op_port = issue_step[1:0];
      op_y    = {{2{h_i[12*issue_step[1:0] + 11]}}, h_i[12*issue_step[1:0] + 2 +: 10],
                 {2{h_q[12*issue_step[1:0] + 11]}}, h_q[12*issue_step[1:0] + 2 +: 10]};
      negate  = 1'b0;
    end
  end

  assign op_h_i = h_i[12*op_port +: 12];
  assign op_h_q = h_q[12*op_port +: 12];

  // Re takes (hI, yI) and (hQ, yQ), and Im takes (hI, yQ) and (-hQ, yI).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_busy) begin
      operand_first     <= !second_half;
      operand_done      <= !multi_port || issue_energy || second_half;
      operand_energy    <= issue_energy;
      operand_component <= component;
      operand_a_h       <= negate ? -op_h_i : op_h_i;
      operand_a_y       <= component[0] ? op_y[11:0] : op_y[23:12];
      operand_b_h       <= (negate ^ component[0]) ? -op_h_q : op_h_q;
      operand_b_y       <= component[0] ? op_y[23:12] : op_y[11:0];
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
      product_first     <= operand_first;
      product_done      <= operand_done;
      product_energy    <= operand_energy;
      product_component <= operand_component;
      product_a         <= operand_a_h * operand_a_y;
      product_b         <= operand_b_h * operand_b_y;
    end
  end

  // Sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_first     <= product_first;
      sum_done      <= product_done;
      sum_energy    <= product_energy;
      sum_component <= product_component;
      sum           <= 25'(product_a) + 25'(product_b);
    end
  end

  // Components from one or two halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= sum_valid && sum_done && !sum_energy;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && !sum_energy) begin
      x_component <= sum_component;
      x           <= (sum_first ? 26'sd0 : hold) + 26'(sum);
    end
  end

  // hold keeps the first half of a component, or E0 and then E0 + E1 of
  // the energies, and energy_b keeps E2 and then E2 + E3.
  always_ff @(posedge clk) begin
    if (sum_valid && !sum_energy && sum_first) begin
      hold <= 26'(sum);
    end else if (sum_valid && sum_energy) begin
      case (energy_index)
        2'd0: hold <= 26'(sum);
        2'd1: hold <= hold + 26'(sum);
        2'd2: energy_b <= 26'(sum);
        default: energy_b <= energy_b + 26'(sum);
      endcase
    end
  end

  // Port count from the energies, compared one cycle after the last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_index   <= 2'd0;
      energy_compare <= 1'b0;
      two_ports      <= 1'b0;
      energy_done    <= 1'b0;
      energy_ports   <= 2'd1;
    end else begin
      energy_compare <= sum_valid && sum_energy && energy_index == 2'd3;
      energy_done    <= energy_compare;
      if (energy_start && !issue_busy) begin
        energy_index <= 2'd0;
      end else if (sum_valid && sum_energy) begin
        energy_index <= energy_index + 2'd1;
      end
      if (sum_valid && sum_energy && energy_index == 2'd1) begin
        two_ports <= {sum, 3'b000} > 28'(hold);
      end
      if (energy_compare) begin
        if ({energy_b, 3'b000} > 29'(hold)) begin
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= x_valid;
    end
  end

  assign scaled = (x >>> 2) >>> llr_shift;

  always_ff @(posedge clk) begin
    if (x_valid) begin
      llr_component <= x_component;
      if (scaled > 26'sd127) begin
        llr <= 8'd127;
      end else if (scaled < -26'sd127) begin
        llr <= 8'h81;
      end else begin
        llr <= scaled[7:0];
      end
    end
  end

  // Words of four LLRs, Re x0 in the low byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= llr_valid && llr_component == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    // A case on the lane keeps the write free of a variable part-select,
    // which a netlist reader turned into a shift that one simulator got wrong.
    if (llr_valid) begin
      case (llr_component)
        2'd0: word_low[7:0] <= llr;
        2'd1: word_low[15:8] <= llr;
        2'd2: word_low[23:16] <= llr;
        default: ;
      endcase
    end
    if (llr_valid && llr_component == 2'd3) begin
      word <= {llr, word_low};
    end
  end

  assign busy = issue_busy | operand_valid | product_valid | sum_valid | x_valid | llr_valid | word_valid
                | energy_compare | energy_done;

endmodule
