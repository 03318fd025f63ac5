// SSS detector
//
// An SSS symbol waits in the bank until the PSS symbol after it arrives as its
// channel reference. Each such pair is combined, turned under five frequency
// hypotheses, descrambled and correlated with all 31 shifts by the FHT, and
// every group's clamped metric is added to its 16-bit sum in the bank through
// cse_rmw. After 2 x frames pairs the largest sum is the result.
module cse_sss
  import cse_sss_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic        abort,
  input  logic [1:0]  nid2,
  input  logic [7:0]  frames,
  input  logic [3:0]  shift,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic        beat_header,
  input  logic [35:0] beat_data,
  input  logic [6:0]  beat_index,
  output logic        running,
  output logic        done,
  output logic [31:0] result
);

  localparam logic [8:0] SSS_ROW = 9'd420;
  localparam logic [8:0] PSS_ROW = 9'd451;
  localparam logic [8:0] EVEN_ROW = 9'd482;
  localparam logic [8:0] ODD_ROW = 9'd493;
  localparam logic [8:0] LAST_METRIC_ROW = 9'd419;
  localparam logic [10:0] LAST_METRIC = 11'd1679;

  localparam logic [2:0] TAG_NONE = 3'd0;
  localparam logic [2:0] TAG_H_RE = 3'd1;
  localparam logic [2:0] TAG_H_IM = 3'd2;
  localparam logic [2:0] TAG_Z = 3'd3;
  localparam logic [2:0] TAG_Y = 3'd4;

  typedef enum logic [1:0] {
    SYMBOL_DROP,
    SYMBOL_SSS,
    SYMBOL_PSS
  } symbol_t;

  typedef enum logic [4:0] {
    BACK_IDLE,
    BACK_Z_READ_P,
    BACK_Z_WAIT_P,
    BACK_Z_READ_S,
    BACK_Z_WAIT_S,
    BACK_Z_MAC,
    BACK_Z_NEXT,
    BACK_Z_PHASE,
    BACK_PASS_READ,
    BACK_PASS_WAIT,
    BACK_PASS_MAC,
    BACK_PASS_FEED,
    BACK_PASS_FLUSH,
    BACK_PASS_DRAIN,
    BACK_WALK,
    BACK_WALK_READ_EVEN,
    BACK_WALK_READ_ODD,
    BACK_WALK_WAIT,
    BACK_WALK_UPDATE,
    BACK_END,
    BACK_SEARCH_WAIT,
    BACK_SEARCH,
    BACK_FINISH
  } back_t;

  // Bank port
  logic        upd_valid;
  logic        upd_ready;
  logic [8:0]  upd_addr;
  logic [63:0] upd_operand;
  logic        wr_valid;
  logic        wr_ready;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;
  logic        rd_valid;
  logic        rd_ready;
  logic [8:0]  rd_addr;
  logic        rd_data_valid;
  logic [63:0] rd_data;
  logic        rmw_idle;
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  logic        rd_take;
  logic        upd_take;
  logic [2:0]  reads_outstanding;

  // Run control
  logic        active;
  logic        begin_run;
  logic        stop;
  logic        finish;
  logic [1:0]  nid2_copy;
  logic [3:0]  shift_copy;
  logic [8:0]  observations_needed;
  logic [8:0]  observations_taken;
  logic [8:0]  observations_done;
  logic [5:0]  root;

  // Intake
  symbol_t     symbol_kind;
  logic        symbol_label;
  logic        beat_take;
  logic        header_take;
  logic        re_take;
  logic [2:0]  header_type;
  logic [3:0]  header_subframe;
  logic        accepting;
  logic        re_in_range;
  logic [6:0]  re_offset;
  logic        re_store;
  logic        re_held;
  logic [23:0] re_hold;
  logic        sss_stored;
  logic        sss_label;
  logic        observation_pending;
  logic        observation_begin;
  logic        header_block;
  logic        intake_write_pending;
  logic [8:0]  intake_write_row;
  logic [47:0] intake_write_data;
  logic        intake_write_take;
  logic        hold_clk;
  logic        pair_clk;

  // Start-up clear
  logic        clear_waiting;
  logic        clear_active;
  logic        clear_done;
  logic [8:0]  clear_row;
  logic        clear_take;

  // Combining
  back_t       back_state;
  logic        back_busy;
  logic        back_write_pending;
  logic [8:0]  back_write_row;
  logic [63:0] back_write_data;
  logic        back_write_take;
  logic        word_load;
  logic        word_clk;
  logic        observation_label;
  logic [3:0]  step;
  logic [5:0]  subcarrier;
  logic [5:0]  phase;
  logic [5:0]  phase_step;
  logic [6:0]  phase_sum;
  logic [6:0]  phase_step_sum;
  logic        x_load;
  logic        x_clk;
  logic        s_load;
  logic        s_clk;
  logic        h_re_clk;
  logic        h_im_clk;
  logic signed [12:0] x_re;
  logic signed [12:0] x_im;
  logic signed [11:0] s_re;
  logic signed [11:0] s_im;
  logic signed [7:0]  d_re;
  logic signed [7:0]  d_im;
  logic signed [11:0] h_re;
  logic signed [11:0] h_im;

  // Passes
  logic [2:0]  f_index;
  logic        odd_pass;
  logic [2:0]  z_shift;
  logic [6:0]  fht_step;
  logic        fht_advance;
  logic        fht_in_load;
  logic        fht_in_clk;
  logic signed [13:0] fht_in;
  logic signed [18:0] fht_out;
  logic [4:0]  pass_pair;
  logic        pass_negative;
  logic        out_fresh;
  logic [1:0]  out_phase;
  logic [3:0]  out_word;
  logic        out_write;

  // Group walk
  logic [2:0]  diagonal;
  logic [4:0]  diagonal_last;
  logic [5:0]  m0;
  logic [4:0]  m1;
  logic [2:0]  next_start;
  logic [2:0]  half_start;
  logic [7:0]  walk_group;
  logic [10:0] group_base;
  logic        walk_valid;
  logic        walk_next;
  logic [4:0]  m_even;
  logic [4:0]  m_odd;
  logic [3:0]  word_even;
  logic [3:0]  word_odd;
  logic [1:0]  lane_even;
  logic [1:0]  lane_odd;
  logic        hypothesis;
  logic        walk_return;
  logic        walk_subframe5;
  logic        walk_half;
  logic        walk_ready;
  logic        correlation_clk;
  logic signed [19:0] correlation;
  logic signed [19:0] shifted;
  logic [7:0]  metric;
  logic [10:0] metric_index;

  // Search
  logic [7:0]  group;
  logic [10:0] search_issue;
  logic [10:0] search_return;
  logic [15:0] search_value;
  logic [15:0] best_metric;
  logic [7:0]  best_group;
  logic        best_h;
  logic [2:0]  best_f;

  // MAC
  logic        mac_issue;
  logic        mac_first;
  logic        mac_negate;
  logic [2:0]  mac_tag;
  logic signed [12:0] mac_a;
  logic signed [11:0] mac_b;
  logic        sum_valid;
  logic [2:0]  sum_tag;
  logic signed [23:0] sum;
  logic signed [23:0] sum_rounded7;
  logic signed [23:0] sum_rounded8;
  logic signed [23:0] sum_rounded9;
  logic signed [13:0] y_value;
  logic signed [12:0] z_value;
  logic signed [7:0]  rotation_re;
  logic signed [7:0]  rotation_im;

  function automatic logic [5:0] add_mod63(input logic [6:0] total);
    return (total >= 7'd63) ? 6'(total - 7'd63) : total[5:0];
  endfunction

  function automatic logic signed [18:0] fht_lane(input logic [56:0] word, input logic [1:0] lane);
    case (lane)
      2'd0:    return word[18:0];
      2'd1:    return word[37:19];
      default: return word[56:38];
    endcase
  endfunction

  // Rounding to nearest with ties away from zero: a negative value gets one
  // less bias, which keeps the result symmetric around zero.
  function automatic logic signed [23:0] round_shift(input logic signed [23:0] value, input int amount);
    logic signed [23:0] bias;
    bias = (24'sd1 <<< (amount - 1)) - 24'sd1;
    if (!value[23]) begin
      bias = bias + 24'sd1;
    end
    return (value + bias) >>> amount;
  endfunction

  // Run control
  assign begin_run = start & ~running;
  assign stop = abort & running;
  assign finish = back_state == BACK_FINISH;
  assign root = PSS_ROOT[nid2_copy];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active              <= 1'b0;
      running             <= 1'b0;
      done                <= 1'b0;
      nid2_copy           <= 2'd0;
      shift_copy          <= 4'd0;
      observations_needed <= 9'd2;
    end else begin
      active <= 1'b1;
      done   <= finish & ~stop;
      if (begin_run) begin
        running             <= 1'b1;
        nid2_copy           <= nid2;
        shift_copy          <= shift;
        observations_needed <= {frames, 1'b0};
      end else if (stop || finish) begin
        running <= 1'b0;
      end
    end
  end

  // The best-sum registers change only in the search of the next run.
  assign result = {best_group, best_h, best_f, 4'd0, best_metric};

  // Symbol intake
  assign header_type = beat_data[34:32];
  assign header_subframe = beat_data[21:18];
  assign accepting = running & (observations_taken != observations_needed);
  assign back_busy = (back_state != BACK_IDLE) | observation_pending;
  assign header_block = sss_stored & back_busy;

  // Beats are taken and dropped while the unit is not running, but never in reset.
  assign beat_ready = active & (~running | ~((intake_write_pending & re_held) | (beat_header & header_block)));

  assign beat_take = beat_valid & beat_ready;
  assign header_take = beat_take & beat_header;
  assign re_take = beat_take & ~beat_header;
  assign re_in_range = (beat_index >= 7'd5) & (beat_index <= 7'd66);
  assign re_offset = beat_index - 7'd5;
  assign re_store = re_take & re_in_range & (symbol_kind != SYMBOL_DROP);
  assign observation_begin = (back_state == BACK_IDLE) & observation_pending & clear_done & ~intake_write_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_kind          <= SYMBOL_DROP;
      symbol_label         <= 1'b0;
      re_held              <= 1'b0;
      sss_stored           <= 1'b0;
      sss_label            <= 1'b0;
      observation_pending  <= 1'b0;
      observations_taken   <= 9'd0;
      intake_write_pending <= 1'b0;
      intake_write_row     <= 9'd0;
    end else if (begin_run || stop) begin
      symbol_kind          <= SYMBOL_DROP;
      re_held              <= 1'b0;
      sss_stored           <= 1'b0;
      observation_pending  <= 1'b0;
      observations_taken   <= 9'd0;
      intake_write_pending <= 1'b0;
    end else begin
      if (intake_write_take) begin
        intake_write_pending <= 1'b0;
      end

      if (header_take) begin
        re_held <= 1'b0;
        if (accepting && header_type == 3'd2 && (header_subframe == 4'd0 || header_subframe == 4'd5)) begin
          symbol_kind  <= SYMBOL_SSS;
          symbol_label <= header_subframe == 4'd5;
          sss_stored   <= 1'b0;
        end else if (accepting && header_type == 3'd1 && sss_stored) begin
          symbol_kind <= SYMBOL_PSS;
        end else begin
          symbol_kind <= SYMBOL_DROP;
        end
      end

      if (re_store) begin
        if (!re_offset[0]) begin
          re_held <= 1'b1;
        end else begin
          re_held              <= 1'b0;
          intake_write_pending <= 1'b1;
          intake_write_row     <= ((symbol_kind == SYMBOL_SSS) ? SSS_ROW : PSS_ROW) + 9'(re_offset[6:1]);
        end
      end

      if (re_take && symbol_kind != SYMBOL_DROP && beat_index == 7'd71) begin
        symbol_kind <= SYMBOL_DROP;
        if (symbol_kind == SYMBOL_SSS) begin
          sss_stored <= 1'b1;
          sss_label  <= symbol_label;
        end else begin
          observation_pending <= 1'b1;
          observations_taken  <= observations_taken + 9'd1;
        end
      end

      if (observation_begin) begin
        observation_pending <= 1'b0;
      end
      if (back_state == BACK_Z_NEXT && subcarrier == 6'd61) begin
        sss_stored <= 1'b0;
      end
    end
  end

  cse_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (re_store & ~re_offset[0]),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  cse_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (re_store & re_offset[0]),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge hold_clk) begin
    re_hold <= beat_data[23:0];
  end

  always_ff @(posedge pair_clk) begin
    intake_write_data <= {beat_data[23:0], re_hold};
  end

  // Write port, RE pairs first
  assign intake_write_take = intake_write_pending & wr_ready;
  assign back_write_take = back_write_pending & ~intake_write_pending & wr_ready;
  assign clear_take = clear_active & ~intake_write_pending & ~back_write_pending & wr_ready;
  assign wr_valid = intake_write_pending | back_write_pending | clear_active;

  always_comb begin
    if (intake_write_pending) begin
      wr_addr = intake_write_row;
      wr_data = {16'd0, intake_write_data};
    end else if (back_write_pending) begin
      wr_addr = back_write_row;
      wr_data = back_write_data;
    end else begin
      wr_addr = clear_row;
      wr_data = 64'd0;
    end
  end

  // Start-up clear
  // We wait for the engine and for our own reads to drain, so that nothing
  // of an aborted run reaches the bank or the sequencer of the new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_waiting <= 1'b0;
      clear_active  <= 1'b0;
      clear_done    <= 1'b0;
      clear_row     <= 9'd0;
    end else if (begin_run) begin
      clear_waiting <= 1'b1;
      clear_active  <= 1'b0;
      clear_done    <= 1'b0;
      clear_row     <= 9'd0;
    end else if (stop) begin
      clear_waiting <= 1'b0;
      clear_active  <= 1'b0;
      clear_done    <= 1'b0;
    end else begin
      if (clear_waiting && rmw_idle && reads_outstanding == 3'd0) begin
        clear_waiting <= 1'b0;
        clear_active  <= 1'b1;
      end
      if (clear_take) begin
        clear_row <= clear_row + 9'd1;
        if (clear_row == LAST_METRIC_ROW) begin
          clear_active <= 1'b0;
          clear_done   <= 1'b1;
        end
      end
    end
  end

  // Reads in flight, kept across an abort
  assign rd_take = rd_valid & rd_ready;
  assign upd_take = upd_valid & upd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_outstanding <= 3'd0;
    end else begin
      reads_outstanding <= reads_outstanding + 3'(rd_take) - 3'(rd_data_valid);
    end
  end

  // Bank requests of the sequencer
  always_comb begin
    case (back_state)
      BACK_Z_READ_P: begin
        rd_valid = 1'b1;
        rd_addr  = PSS_ROW + 9'(subcarrier[5:1]);
      end
      BACK_Z_READ_S: begin
        rd_valid = 1'b1;
        rd_addr  = SSS_ROW + 9'(subcarrier[5:1]);
      end
      BACK_PASS_READ: begin
        rd_valid = fht_step != 7'd0;
        rd_addr  = PSS_ROW + 9'(pass_pair);
      end
      BACK_WALK_READ_EVEN: begin
        rd_valid = 1'b1;
        rd_addr  = EVEN_ROW + 9'(word_even);
      end
      BACK_WALK_READ_ODD: begin
        rd_valid = 1'b1;
        rd_addr  = ODD_ROW + 9'(word_odd);
      end
      BACK_SEARCH: begin
        rd_valid = search_issue <= LAST_METRIC;
        rd_addr  = search_issue[10:2];
      end
      default: begin
        rd_valid = 1'b0;
        rd_addr  = 9'd0;
      end
    endcase
  end

  assign metric_index = group_base + (hypothesis ? 11'd5 : 11'd0) + 11'(f_index);
  assign upd_valid = back_state == BACK_WALK_UPDATE;
  assign upd_addr = metric_index[10:2];
  assign upd_operand = 64'(metric) << {metric_index[1:0], 4'd0};

  // MAC schedule
  // A sum can be used four steps after its last product is issued, so
  // combining leaves steps 4 and 6 empty while H waits for its rounding.
  assign rotation_re = ROTATION_RE[f_index];
  assign rotation_im = ROTATION_IM[f_index];

  always_comb begin
    mac_issue  = 1'b0;
    mac_first  = 1'b0;
    mac_negate = 1'b0;
    mac_tag    = TAG_NONE;
    mac_a      = x_re;
    mac_b      = 12'(d_re);
    if (back_state == BACK_Z_MAC) begin
      case (step)
        4'd0: begin
          mac_issue = 1'b1;
          mac_first = 1'b1;
          mac_a     = x_re;
          mac_b     = 12'(d_re);
        end
        4'd1: begin
          mac_issue = 1'b1;
          mac_tag   = TAG_H_RE;
          mac_a     = x_im;
          mac_b     = 12'(d_im);
        end
        4'd2: begin
          mac_issue = 1'b1;
          mac_first = 1'b1;
          mac_a     = x_im;
          mac_b     = 12'(d_re);
        end
        4'd3: begin
          mac_issue  = 1'b1;
          mac_negate = 1'b1;
          mac_tag    = TAG_H_IM;
          mac_a      = x_re;
          mac_b      = 12'(d_im);
        end
        4'd5: begin
          mac_issue = 1'b1;
          mac_first = 1'b1;
          mac_a     = 13'(s_re);
          mac_b     = h_re;
        end
        4'd7: begin
          mac_issue = 1'b1;
          mac_tag   = TAG_Z;
          mac_a     = 13'(s_im);
          mac_b     = h_im;
        end
        4'd8: begin
          mac_issue = 1'b1;
          mac_first = 1'b1;
          mac_a     = 13'(s_im);
          mac_b     = h_re;
        end
        4'd9: begin
          mac_issue  = 1'b1;
          mac_negate = 1'b1;
          mac_tag    = TAG_Z;
          mac_a      = 13'(s_re);
          mac_b      = h_im;
        end
        default: begin
          mac_issue = 1'b0;
        end
      endcase
    end else if (back_state == BACK_PASS_MAC) begin
      // The descrambling sign goes into both products, which is exact
      // because the rounding and the clip are symmetric.
      case (step)
        4'd0: begin
          mac_issue  = 1'b1;
          mac_first  = 1'b1;
          mac_negate = pass_negative;
          mac_a      = x_re;
          mac_b      = 12'(rotation_re);
        end
        4'd1: begin
          mac_issue  = 1'b1;
          mac_negate = ~pass_negative;
          mac_tag    = TAG_Y;
          mac_a      = x_im;
          mac_b      = 12'(rotation_im);
        end
        default: begin
          mac_issue = 1'b0;
        end
      endcase
    end
  end

  cse_sss_mac u_mac (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .issue       (mac_issue),
    .first       (mac_first),
    .negate      (mac_negate),
    .tag         (mac_tag),
    .operand_a   (mac_a),
    .operand_b   (mac_b),
    .sum_valid   (sum_valid),
    .sum_tag     (sum_tag),
    .sum         (sum)
  );

  assign sum_rounded7 = round_shift(sum, 7);
  assign sum_rounded8 = round_shift(sum, 8);
  assign sum_rounded9 = round_shift(sum, 9);

  // y stays within 4,095 x 180 / 128 = 5,758, so it needs no clip.
  assign y_value = sum_rounded7[13:0];

  always_comb begin
    if (sum_rounded9 > 24'sd4095) begin
      z_value = 13'sd4095;
    end else if (sum_rounded9 < -24'sd4095) begin
      z_value = -13'sd4095;
    end else begin
      z_value = sum_rounded9[12:0];
    end
  end

  // Descrambling sign of the pass input
  assign pass_pair = FHT_SUBCARRIER[fht_step[4:0]];

  always_ff @(posedge clk) begin
    if (back_state == BACK_PASS_WAIT && rd_data_valid) begin
      if (odd_pass) begin
        pass_negative <= SIGN_C1[nid2_copy][fht_step[4:0]] ^ SIGN_Z1[z_shift][fht_step[4:0]];
      end else begin
        pass_negative <= SIGN_C0[nid2_copy][fht_step[4:0]];
      end
    end
  end

  // Pipelined FHT
  // Outputs are shifted into the write word, which holds the pending write,
  // so a step waits while a write is pending or is about to be raised.
  assign out_write = out_fresh & (out_phase == 2'd1);
  assign fht_advance = (back_state == BACK_PASS_FEED) | (back_state == BACK_PASS_FLUSH && !back_write_pending && !out_write);

  cse_sss_fht u_fht (
    .clk         (clk),
    .test_enable (test_enable),
    .advance     (fht_advance),
    .step        (fht_step),
    .in_value    (fht_in),
    .out_value   (fht_out)
  );

  // Sequencer
  // For z1 index k the walk visits only the groups whose even shift is k
  // mod 8: along each diagonal d = m1 - m0, m0 = k, k + 8 and so on for
  // subframe 0, and m0 = k - d mod 8 and so on for subframe 5.
  assign walk_valid = m0 <= 6'(diagonal_last);
  assign walk_next = (back_state == BACK_WALK) & ~walk_valid;
  assign m1 = 5'(m0) + 5'(diagonal);
  assign next_start = walk_subframe5 ? z_shift - diagonal - 3'd1 : z_shift;
  assign half_start = z_shift - 3'd1;
  assign walk_group = DIAGONAL_FIRST[diagonal] + 8'(m0);
  assign m_even = walk_subframe5 ? m1 : m0[4:0];
  assign m_odd = walk_subframe5 ? m0[4:0] : m1;
  assign walk_return = rd_data_valid & ((back_state == BACK_WALK_READ_ODD) | (back_state == BACK_WALK_WAIT));
  assign phase_sum = 7'(phase) + 7'(phase_step);
  assign phase_step_sum = 7'(phase_step) + 7'(root);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_state         <= BACK_IDLE;
      back_write_pending <= 1'b0;
      back_write_row     <= 9'd0;
      observation_label  <= 1'b0;
      observations_done  <= 9'd0;
      step               <= 4'd0;
      subcarrier         <= 6'd0;
      phase              <= 6'd0;
      phase_step         <= 6'd0;
      f_index            <= 3'd0;
      odd_pass           <= 1'b0;
      z_shift            <= 3'd0;
      fht_step           <= 7'd0;
      out_fresh          <= 1'b0;
      out_phase          <= 2'd0;
      out_word           <= 4'd0;
      group              <= 8'd0;
      diagonal           <= 3'd1;
      diagonal_last      <= DIAGONAL_LAST[1];
      m0                 <= 6'd0;
      group_base         <= 11'd0;
      walk_subframe5     <= 1'b0;
      walk_half          <= 1'b0;
      word_even          <= 4'd0;
      word_odd           <= 4'd0;
      lane_even          <= 2'd0;
      lane_odd           <= 2'd0;
      hypothesis         <= 1'b0;
      walk_ready         <= 1'b0;
      search_issue       <= 11'd0;
      search_return      <= 11'd0;
      best_metric        <= 16'd0;
      best_group         <= 8'd0;
      best_h             <= 1'b0;
      best_f             <= 3'd0;
    end else if (begin_run || stop) begin
      back_state         <= BACK_IDLE;
      back_write_pending <= 1'b0;
      observations_done  <= 9'd0;
      out_fresh          <= 1'b0;
    end else begin
      if (back_write_take) begin
        back_write_pending <= 1'b0;
      end

      // FHT output words, written after outputs 1, 4, 7 and so on
      out_fresh <= fht_advance & (fht_step >= 7'd35);
      if (out_fresh) begin
        out_phase <= (out_phase == 2'd2) ? 2'd0 : out_phase + 2'd1;
      end
      if (out_write) begin
        back_write_pending <= 1'b1;
        back_write_row     <= (odd_pass ? ODD_ROW : EVEN_ROW) + 9'(out_word);
        out_word           <= out_word + 4'd1;
      end

      case (back_state)
        BACK_IDLE: begin
          if (observation_begin) begin
            observation_label <= sss_label;
            subcarrier        <= 6'd0;
            phase             <= 6'd0;
            phase_step        <= root;
            back_state        <= BACK_Z_READ_P;
          end
        end

        // Combining
        BACK_Z_READ_P: begin
          if (rd_take) begin
            back_state <= BACK_Z_WAIT_P;
          end
        end
        BACK_Z_WAIT_P: begin
          if (rd_data_valid) begin
            back_state <= BACK_Z_READ_S;
          end
        end
        BACK_Z_READ_S: begin
          if (rd_take) begin
            back_state <= BACK_Z_WAIT_S;
          end
        end
        BACK_Z_WAIT_S: begin
          if (rd_data_valid) begin
            step       <= 4'd0;
            back_state <= BACK_Z_MAC;
          end
        end
        BACK_Z_MAC: begin
          step <= step + 4'd1;
          if (step == 4'd12) begin
            back_state <= BACK_Z_NEXT;
          end
        end
        BACK_Z_NEXT: begin
          if (subcarrier[0]) begin
            back_write_pending <= 1'b1;
            back_write_row     <= PSS_ROW + 9'(subcarrier[5:1]);
          end
          phase      <= add_mod63(phase_sum);
          phase_step <= add_mod63(phase_step_sum);
          subcarrier <= subcarrier + 6'd1;
          if (subcarrier == 6'd61) begin
            f_index    <= 3'd0;
            odd_pass   <= 1'b0;
            z_shift    <= 3'd0;
            fht_step   <= 7'd0;
            out_phase  <= 2'd0;
            out_word   <= 4'd0;
            back_state <= BACK_PASS_READ;
          end else if (subcarrier == 6'd30) begin
            back_state <= BACK_Z_PHASE;
          end else begin
            back_state <= BACK_Z_READ_P;
          end
        end
        // Above DC the PSS skips index 31, so the phase takes a second step.
        BACK_Z_PHASE: begin
          phase      <= add_mod63(phase_sum);
          phase_step <= add_mod63(phase_step_sum);
          back_state <= BACK_Z_READ_P;
        end

        // FHT passes
        BACK_PASS_READ: begin
          if (fht_step == 7'd0) begin
            back_state <= BACK_PASS_FEED;
          end else if (rd_take) begin
            back_state <= BACK_PASS_WAIT;
          end
        end
        BACK_PASS_WAIT: begin
          if (rd_data_valid) begin
            step       <= 4'd0;
            back_state <= BACK_PASS_MAC;
          end
        end
        BACK_PASS_MAC: begin
          step <= step + 4'd1;
          if (step == 4'd4) begin
            back_state <= BACK_PASS_FEED;
          end
        end
        BACK_PASS_FEED: begin
          fht_step <= fht_step + 7'd1;
          if (fht_step == 7'd31) begin
            back_state <= BACK_PASS_FLUSH;
          end else begin
            back_state <= BACK_PASS_READ;
          end
        end
        BACK_PASS_FLUSH: begin
          if (fht_advance) begin
            fht_step <= fht_step + 7'd1;
            if (fht_step == 7'd66) begin
              back_state <= BACK_PASS_DRAIN;
            end
          end
        end
        BACK_PASS_DRAIN: begin
          if (!out_fresh && !back_write_pending) begin
            fht_step  <= 7'd0;
            out_phase <= 2'd0;
            out_word  <= 4'd0;
            if (!odd_pass) begin
              odd_pass   <= 1'b1;
              z_shift    <= 3'd0;
              back_state <= BACK_PASS_READ;
            end else begin
              diagonal       <= 3'd1;
              diagonal_last  <= DIAGONAL_LAST[1];
              m0             <= 6'(z_shift);
              walk_subframe5 <= 1'b0;
              back_state     <= BACK_WALK;
            end
          end
        end

        // Group walk
        BACK_WALK: begin
          if (walk_valid) begin
            word_even  <= FHT_WORD[m_even];
            word_odd   <= FHT_WORD[m_odd];
            lane_even  <= FHT_LANE[m_even];
            lane_odd   <= FHT_LANE[m_odd];
            hypothesis <= walk_subframe5 ^ observation_label;
            group_base <= {walk_group, 3'd0} + {2'd0, walk_group, 1'd0};
            walk_half  <= 1'b0;
            walk_ready <= 1'b0;
            back_state <= BACK_WALK_READ_EVEN;
          end
        end
        BACK_WALK_READ_EVEN: begin
          if (rd_take) begin
            back_state <= BACK_WALK_READ_ODD;
          end
        end
        BACK_WALK_READ_ODD: begin
          if (rd_take) begin
            back_state <= BACK_WALK_WAIT;
          end
        end
        BACK_WALK_WAIT: begin
          if (walk_ready) begin
            back_state <= BACK_WALK_UPDATE;
          end
        end
        BACK_WALK_UPDATE: begin
          if (upd_take) begin
            m0         <= m0 + 6'd8;
            back_state <= BACK_WALK;
          end
        end

        BACK_END: begin
          observations_done <= observations_done + 9'd1;
          if (observations_done + 9'd1 == observations_needed) begin
            back_state <= BACK_SEARCH_WAIT;
          end else begin
            back_state <= BACK_IDLE;
          end
        end

        // Best sum, with group, hypothesis and f_index walking the metric index
        BACK_SEARCH_WAIT: begin
          if (rmw_idle) begin
            search_issue  <= 11'd0;
            search_return <= 11'd0;
            group         <= 8'd0;
            hypothesis    <= 1'b0;
            f_index       <= 3'd0;
            best_metric   <= 16'd0;
            best_group    <= 8'd0;
            best_h        <= 1'b0;
            best_f        <= 3'd0;
            back_state    <= BACK_SEARCH;
          end
        end
        BACK_SEARCH: begin
          if (rd_take) begin
            search_issue <= search_issue + 11'd1;
          end
          if (rd_data_valid) begin
            if (search_value > best_metric) begin
              best_metric <= search_value;
              best_group  <= group;
              best_h      <= hypothesis;
              best_f      <= f_index;
            end
            search_return <= search_return + 11'd1;
            if (f_index == 3'd4) begin
              f_index    <= 3'd0;
              hypothesis <= ~hypothesis;
              if (hypothesis) begin
                group <= group + 8'd1;
              end
            end else begin
              f_index <= f_index + 3'd1;
            end
            if (search_return == LAST_METRIC) begin
              back_state <= BACK_FINISH;
            end
          end
        end
        BACK_FINISH: begin
          back_state <= BACK_IDLE;
        end

        default: begin
          back_state <= BACK_IDLE;
        end
      endcase

      // Both reads of a metric may return before the second is accepted.
      if (walk_return) begin
        walk_ready <= walk_ready | walk_half;
        walk_half  <= ~walk_half;
      end

      // Next diagonal, next half, and after both halves the next pass
      if (walk_next) begin
        if (diagonal != 3'd7) begin
          diagonal      <= diagonal + 3'd1;
          diagonal_last <= DIAGONAL_LAST[diagonal + 3'd1];
          m0            <= 6'(next_start);
        end else if (!walk_subframe5) begin
          diagonal       <= 3'd1;
          diagonal_last  <= DIAGONAL_LAST[1];
          m0             <= 6'(half_start);
          walk_subframe5 <= 1'b1;
        end else if (z_shift != 3'd7) begin
          z_shift    <= z_shift + 3'd1;
          back_state <= BACK_PASS_READ;
        end else if (f_index != 3'd4) begin
          f_index    <= f_index + 3'd1;
          odd_pass   <= 1'b0;
          back_state <= BACK_PASS_READ;
        end else begin
          back_state <= BACK_END;
        end
      end
    end
  end

  assign search_value = rd_data[{search_return[1:0], 4'd0} +: 16];

  // Combining registers
  assign x_load = rd_data_valid & ((back_state == BACK_Z_WAIT_P) | (back_state == BACK_PASS_WAIT));
  assign s_load = rd_data_valid & (back_state == BACK_Z_WAIT_S);

  cse_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (x_load),
    .test_enable (test_enable),
    .gated_clk   (x_clk)
  );

  cse_clock_gate u_s_gate (
    .clk         (clk),
    .enable      (s_load),
    .test_enable (test_enable),
    .gated_clk   (s_clk)
  );

  cse_clock_gate u_h_re_gate (
    .clk         (clk),
    .enable      (sum_valid && sum_tag == TAG_H_RE),
    .test_enable (test_enable),
    .gated_clk   (h_re_clk)
  );

  cse_clock_gate u_h_im_gate (
    .clk         (clk),
    .enable      (sum_valid && sum_tag == TAG_H_IM),
    .test_enable (test_enable),
    .gated_clk   (h_im_clk)
  );

  // A PSS RE, or one half of a combined word in a pass
  always_ff @(posedge x_clk) begin
    if (back_state == BACK_PASS_WAIT) begin
      x_re <= odd_pass ? rd_data[44:32] : rd_data[12:0];
      x_im <= odd_pass ? rd_data[60:48] : rd_data[28:16];
    end else begin
      x_re <= 13'(signed'(subcarrier[0] ? rd_data[47:36] : rd_data[23:12]));
      x_im <= 13'(signed'(subcarrier[0] ? rd_data[35:24] : rd_data[11:0]));
    end
  end

  always_ff @(posedge s_clk) begin
    s_re <= subcarrier[0] ? rd_data[47:36] : rd_data[23:12];
    s_im <= subcarrier[0] ? rd_data[35:24] : rd_data[11:0];
    d_re <= PSS_D_RE[phase];
    d_im <= PSS_D_IM[phase];
  end

  always_ff @(posedge h_re_clk) begin
    h_re <= sum_rounded8[11:0];
  end

  always_ff @(posedge h_im_clk) begin
    h_im <= sum_rounded8[11:0];
  end

  // Write word
  // Combined values enter 16 bits at a time and FHT outputs 19 bits at a
  // time, from the top, so that a full word needs no lane multiplexers.
  assign word_load = (sum_valid & (sum_tag == TAG_Z)) | out_fresh;

  cse_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (out_fresh) begin
      back_write_data <= {7'd0, fht_out, back_write_data[56:19]};
    end else begin
      back_write_data <= {16'(z_value), back_write_data[63:16]};
    end
  end

  // FHT input, zero for address 0 and while draining
  assign fht_in_load = (sum_valid & (sum_tag == TAG_Y))
                     | ((back_state == BACK_PASS_READ) & (fht_step == 7'd0))
                     | ((back_state == BACK_PASS_FEED) & (fht_step == 7'd31));

  cse_clock_gate u_fht_in_gate (
    .clk         (clk),
    .enable      (fht_in_load),
    .test_enable (test_enable),
    .gated_clk   (fht_in_clk)
  );

  always_ff @(posedge fht_in_clk) begin
    if (sum_valid && sum_tag == TAG_Y) begin
      fht_in <= y_value;
    end else begin
      fht_in <= 14'sd0;
    end
  end

  // Correlation of one metric, the even value and then the odd value added
  cse_clock_gate u_correlation_gate (
    .clk         (clk),
    .enable      (walk_return),
    .test_enable (test_enable),
    .gated_clk   (correlation_clk)
  );

  always_ff @(posedge correlation_clk) begin
    if (!walk_half) begin
      correlation <= 20'(fht_lane(rd_data[56:0], lane_even));
    end else begin
      correlation <= correlation + 20'(fht_lane(rd_data[56:0], lane_odd));
    end
  end

  // Metric clamp
  assign shifted = correlation >>> shift_copy;

  always_comb begin
    if (shifted < 20'sd0) begin
      metric = 8'd0;
    end else if (shifted > 20'sd255) begin
      metric = 8'd255;
    end else begin
      metric = shifted[7:0];
    end
  end

  // Accumulator engine and bank
  cse_rmw #(.FORMAT(1)) u_rmw (
    .clk           (clk),
    .rst_n         (rst_n),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_addr      (upd_addr),
    .upd_operand   (upd_operand),
    .upd_clear     (1'b0),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_addr       (rd_addr),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .res_valid     (),
    .res_addr      (),
    .res_word      (),
    .idle          (rmw_idle),
    .sram_enable   (sram_enable),
    .sram_write    (sram_write),
    .sram_addr     (sram_addr),
    .sram_wdata    (sram_wdata),
    .sram_rdata    (sram_rdata)
  );

  cse_sram_512x64 u_sss_bank (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

endmodule
