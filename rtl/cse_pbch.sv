// PBCH combiner
//
// CRS pilots of core symbols 0 and 1 give one channel estimate per port and
// copy. Data REs of those two symbols wait in the spare rows of the rings,
// then are equalized into LLR rows once core symbol 1 has ended, and REs of
// core symbols 2 and 3 are equalized as they arrive. Every symbol's LLRs are
// staged in the ring that does not hold its target frame, so that the fold
// into the target ring runs back to back. Complete frames are streamed four
// at a time by cse_pbch_stream.
module cse_pbch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic        abort,
  input  logic [8:0]  cell_id,
  input  logic [1:0]  ports_mode,
  input  logic [3:0]  llr_shift,
  input  logic [2:0]  stream_shift,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic        beat_header,
  input  logic [35:0] beat_data,
  input  logic [6:0]  beat_index,
  output logic        running,
  output logic        announce_valid,
  output logic [11:0] announce,
  input  logic        announce_ready,
  output logic        error_valid,
  output logic [2:0]  error_code,
  output logic [9:0]  error_frame,
  output logic [15:0] fold_cycles,
  output logic        sb_valid,
  output logic [63:0] sb_data,
  input  logic        sb_ready
);

  localparam logic [8:0] SPARE_ROW = 9'd480;

  typedef enum logic [3:0] {
    S_IDLE,
    S_INIT,
    S_RECEIVE,
    S_HEADER,
    S_SETTLE,
    S_ENERGY,
    S_PREPARE,
    S_EQUALIZE0,
    S_EQUALIZE1,
    S_FLUSH,
    S_CLAIM,
    S_CLAIM_WAIT,
    S_FOLD,
    S_CLOSE,
    S_DUE,
    S_STOP
  } state_t;

  state_t state;
  logic   gated_clk;
  logic   stop_now;

  // Configuration
  logic [8:0]  config_cell;
  logic [3:0]  config_llr_shift;
  logic [2:0]  config_stream_shift;
  logic [2:0]  phase_start;
  logic [2:0]  start_v_shift;
  logic        ports_decided;
  logic [1:0]  ports_used;

  // CRS sequences
  logic        init_symbol;
  logic [7:0]  init_count;
  logic [23:0] crs_bits0;
  logic [23:0] crs_bits1;
  logic [9:0]  crs_seed;
  logic [13:0] crs_seed15;
  logic [30:0] gold_init;
  logic        gold_load;
  logic        gold_advance;
  logic [7:0]  gold_bits;
  logic        stream_gold_load;
  logic        stream_gold_advance;

  // Symbol in progress
  logic        header_take;
  logic        re_take;
  logic [9:0]  header_target;
  logic [1:0]  header_core;
  logic        header_last;
  logic        abandoned;
  logic        sym_open;
  logic        sym_drop;
  logic [1:0]  sym_core;
  logic [9:0]  sym_target;
  logic        sym_last;
  logic [6:0]  re_count;
  logic [2:0]  phase;
  logic [3:0]  pilots_a;
  logic [3:0]  pilots_b;
  logic [6:0]  data_count;
  logic        next_pilot;
  logic        next_completes;
  logic        raw_busy;
  logic [1:0]  pairs_reserved;
  logic        pair_reserve;
  logic        pair_release;
  logic        quiet;
  logic        flushed;
  logic        header_drop;

  logic        r0_valid;
  logic        r0_drop;
  logic        r0_pilot;
  logic        r0_role_b;
  logic [3:0]  r0_pilot_index;
  logic        r0_odd;
  logic [4:0]  r0_row;
  logic        r0_last;
  logic [23:0] r0_y;
  logic        r0_work;
  logic [23:0] half_re;
  logic [23:0] crs_bits_now;
  logic [31:0] crs_bits_read;

  logic        pending_valid;
  logic [9:0]  pending_target;
  logic        pending_last;
  logic        use_core0;
  logic        fold_last;

  // Estimates and equalizer
  logic            end_core0;
  logic            end_core1;
  logic            estimate_busy;
  logic [4*12-1:0] h_i;
  logic [4*12-1:0] h_q;
  logic            pair_valid;
  logic            pair_ready;
  logic            pair_take;
  logic            pair_odd;
  logic            energy_start;
  logic            energy_done;
  logic [1:0]      energy_ports;
  logic            word_valid;
  logic [31:0]     word;
  logic            equalizer_busy;
  logic [1:0]      words_owed;
  logic [5:0]      word_count;
  logic            pack_valid;
  logic [31:0]     pack_low;

  // Row buffer between the rings and the equalizer or the fold
  logic [63:0] buffer_data [2];
  logic        buffer_write;
  logic        buffer_read;
  logic [1:0]  buffer_count;
  logic        buffer_push;
  logic [63:0] buffer_push_data;
  logic        buffer_pop;
  logic [63:0] buffer_head;

  // Plain writes
  logic        write_valid;
  logic        write_ring;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic        write_llr;
  logic        write_take;

  // Plain reads of the sequencer
  logic        seq_read_valid;
  logic        seq_read_ring;
  logic [8:0]  seq_read_addr;
  logic        seq_read_take;
  logic [4:0]  read_count;
  logic [4:0]  read_limit;
  logic [8:0]  read_base;
  logic [1:0]  seq_outstanding;
  logic        response_valid;
  logic [63:0] response_data;
  logic        response_to_seq;

  // Fold
  logic [2:0]  slot_index;
  logic [2:0]  target_index;
  logic [8:0]  slot_base;
  logic [1:0]  fold_core;
  logic [5:0]  fold_total;
  logic [5:0]  fold_word;
  logic [8:0]  fold_addr;
  logic [8:0]  fold_source;
  logic        fold_clear_low;
  logic        fold_clear_high;
  logic        fold_valid;
  logic        fold_take;
  logic        fold_clear;
  logic [63:0] fold_operand;
  logic [31:0] fold_llrs;
  logic        claim_valid;
  logic [9:0]  claim_frame;
  logic        claim_busy;
  logic        burst_started;
  logic [15:0] burst_cycles;
  logic [15:0] copy_cycles;
  logic [16:0] copy_total;
  logic [15:0] copy_saturated;

  // Frames in the rings, entry {ring, slot}
  logic [9:0]  slot_frame [8];
  logic [7:0]  slot_valid;
  logic [7:0]  slot_complete;
  logic [3:0]  slot_folded [8];
  logic [3:0]  present;
  logic        push_valid;
  logic [9:0]  push_first;

  // Streams
  logic        stream_hold;
  logic        stream_reads_idle;
  logic        stream_read_valid;
  logic        stream_read_ring;
  logic [8:0]  stream_read_addr;
  logic        stream_read_ready;
  logic        stream_busy;

  // Ring engines
  logic        ring_upd_valid [2];
  logic        ring_upd_ready [2];
  logic        ring_wr_valid [2];
  logic        ring_wr_ready [2];
  logic        ring_rd_valid [2];
  logic        ring_rd_ready [2];
  logic [8:0]  ring_rd_addr;
  logic        ring_rd_data_valid [2];
  logic [63:0] ring_rd_data [2];
  logic        ring_idle [2];
  logic        sram_enable [2];
  logic        sram_write [2];
  logic [8:0]  sram_addr [2];
  logic [63:0] sram_wdata [2];
  logic [63:0] sram_rdata [2];

  // Clock gate
  cse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running | start),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Configuration copy
  assign start_v_shift = 3'(cell_id % 9'd6);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_cell         <= 9'd0;
      config_llr_shift    <= 4'd0;
      config_stream_shift <= 3'd0;
      phase_start         <= 3'd0;
      ports_decided       <= 1'b0;
      ports_used          <= 2'd1;
    end else if (start && state == S_IDLE) begin
      config_cell         <= cell_id;
      config_llr_shift    <= llr_shift;
      config_stream_shift <= stream_shift;
      phase_start         <= (start_v_shift == 3'd0) ? 3'd0 : 3'd6 - start_v_shift;
      ports_decided       <= ports_mode != 2'd0;
      ports_used          <= (ports_mode == 2'd0) ? 2'd1 : ports_mode;
    end else if (energy_done && state == S_ENERGY) begin
      ports_decided       <= 1'b1;
      ports_used          <= energy_ports;
    end
  end

  // Sequencer
  assign stop_now = abort && running && state != S_STOP && state != S_IDLE;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= S_IDLE;
      running <= 1'b0;
    end else if (stop_now) begin
      state <= S_STOP;
    end else begin
      case (state)
        S_IDLE: begin
          if (start) begin
            state   <= S_INIT;
            running <= 1'b1;
          end
        end
        S_INIT: begin
          if (init_symbol && init_count == 8'd229) begin
            state <= S_RECEIVE;
          end
        end
        S_RECEIVE: begin
          if (header_take) begin
            state <= S_HEADER;
          end else if (r0_valid && r0_last && !r0_drop && sym_core == 2'd1) begin
            state <= S_SETTLE;
          end else if (r0_valid && r0_last && !r0_drop && sym_core[1]) begin
            state <= S_FLUSH;
          end
        end
        S_HEADER: begin
          if (quiet) begin
            state <= S_RECEIVE;
          end
        end
        S_SETTLE: begin
          if (!estimate_busy && !write_valid && !raw_busy) begin
            state <= ports_decided ? S_PREPARE : S_ENERGY;
          end
        end
        S_ENERGY: begin
          if (energy_done) begin
            state <= S_PREPARE;
          end
        end
        S_PREPARE: begin
          if (stream_reads_idle) begin
            state <= use_core0 ? S_EQUALIZE0 : S_EQUALIZE1;
          end
        end
        S_EQUALIZE0: begin
          if (read_count == read_limit) begin
            state <= S_EQUALIZE1;
          end
        end
        S_EQUALIZE1: begin
          if (read_count == read_limit) begin
            state <= S_FLUSH;
          end
        end
        S_FLUSH: begin
          if (flushed && stream_reads_idle) begin
            state <= S_CLAIM;
          end
        end
        S_CLAIM: begin
          state <= S_CLAIM_WAIT;
        end
        S_CLAIM_WAIT: begin
          if (!claim_busy) begin
            state <= S_FOLD;
          end
        end
        S_FOLD: begin
          if (fold_word == fold_total) begin
            state <= S_CLOSE;
          end
        end
        S_CLOSE: begin
          state <= fold_last ? S_DUE : S_RECEIVE;
        end
        S_DUE: begin
          state <= S_RECEIVE;
        end
        default: begin
          if (seq_outstanding == 2'd0 && !equalizer_busy && !write_valid && !estimate_busy
              && !stream_busy && ring_idle[0] && ring_idle[1]) begin
            state   <= S_IDLE;
            running <= 1'b0;
          end
        end
      endcase
    end
  end

  // CRS sequences after start
  // Each symbol loads c_init, then runs 226 steps of eight to reach c(208)
  // and keeps three bytes, c(208) to c(231).
  assign crs_seed   = {config_cell, 1'b1};
  assign crs_seed15 = {crs_seed, 4'b0000} - {4'b0000, crs_seed};
  assign gold_init  = (state != S_INIT) ? {22'd0, config_cell}
                    : init_symbol ? {7'd0, crs_seed, 4'b0000, crs_seed}
                    : {7'd0, crs_seed15, crs_seed};
  assign gold_load    = (state == S_INIT) ? (init_count == 8'd0) : stream_gold_load;
  assign gold_advance = (state == S_INIT) ? (init_count != 8'd0) : stream_gold_advance;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_symbol <= 1'b0;
      init_count  <= 8'd0;
    end else if (state == S_IDLE) begin
      init_symbol <= 1'b0;
      init_count  <= 8'd0;
    end else if (state == S_INIT) begin
      if (init_count == 8'd229) begin
        init_symbol <= 1'b1;
        init_count  <= 8'd0;
      end else begin
        init_count <= init_count + 8'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == S_INIT && init_count >= 8'd227) begin
      if (init_symbol) begin
        crs_bits1 <= {gold_bits, crs_bits1[23:8]};
      end else begin
        crs_bits0 <= {gold_bits, crs_bits0[23:8]};
      end
    end
  end

  cse_pbch_gold u_gold (
    .clk     (gated_clk),
    .load    (gold_load),
    .init    (gold_init),
    .advance (gold_advance),
    .bits    (gold_bits)
  );

  // Beat intake
  // A pilot sits where (k - v_shift) mod 6 is 0 or 3, so one phase counter
  // classifies every RE. An RE that completes a row or a pair is taken only
  // when its row write or buffer entry is already free.
  assign next_pilot     = !sym_core[1] && (phase == 3'd0 || phase == 3'd3);
  assign next_completes = !next_pilot && data_count[0];

  always_comb begin
    beat_ready = 1'b0;
    case (state)
      S_IDLE, S_STOP: begin
        beat_ready = 1'b1;
      end
      S_RECEIVE: begin
        if (r0_valid && r0_last) begin
          beat_ready = 1'b0;
        end else if (!sym_open || sym_drop) begin
          beat_ready = 1'b1;
        end else if (sym_core[1]) begin
          beat_ready = !(next_completes && pairs_reserved == 2'd2);
        end else begin
          beat_ready = !(next_completes && raw_busy);
        end
      end
      default: begin
        beat_ready = 1'b0;
      end
    endcase
  end

  assign header_take = beat_valid && beat_ready && beat_header && state == S_RECEIVE;
  assign re_take     = beat_valid && beat_ready && !beat_header && state == S_RECEIVE && sym_open;

  always_ff @(posedge gated_clk) begin
    if (header_take) begin
      header_target <= beat_data[13:4];
      header_core   <= beat_data[3:2];
      header_last   <= beat_data[35];
    end
  end

  assign target_index = {header_target[0], header_target[2:1]};
  assign header_drop  = slot_valid[target_index] && slot_frame[target_index] == header_target
                        && slot_complete[target_index];

  // A symbol cut short on the link can leave half an LLR row, which the next
  // header drops, so quiet does not wait for the row to fill.
  assign quiet = !r0_valid && !estimate_busy && buffer_count == 2'd0 && !equalizer_busy
                 && !write_valid && !raw_busy && pairs_reserved == 2'd0 && seq_outstanding == 2'd0;
  assign flushed = quiet && !pack_valid && words_owed == 2'd0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_open       <= 1'b0;
      sym_drop       <= 1'b0;
      sym_core       <= 2'd0;
      sym_target     <= 10'd0;
      sym_last       <= 1'b0;
      abandoned      <= 1'b0;
      re_count       <= 7'd0;
      phase          <= 3'd0;
      pilots_a       <= 4'd0;
      pilots_b       <= 4'd0;
      data_count     <= 7'd0;
    end else if (state == S_IDLE || state == S_STOP) begin
      sym_open       <= 1'b0;
      abandoned      <= 1'b0;
    end else if (header_take) begin
      abandoned      <= sym_open;
      sym_open       <= 1'b0;
    end else if (state == S_HEADER && quiet) begin
      sym_open       <= 1'b1;
      sym_drop       <= header_drop;
      sym_core       <= header_core;
      sym_target     <= header_target;
      sym_last       <= header_last;
      abandoned      <= 1'b0;
      re_count       <= 7'd0;
      phase          <= phase_start;
      pilots_a       <= 4'd0;
      pilots_b       <= 4'd0;
      data_count     <= 7'd0;
    end else if (re_take) begin
      re_count <= re_count + 7'd1;
      phase    <= (phase == 3'd5) ? 3'd0 : phase + 3'd1;
      if (re_count == 7'd71) begin
        sym_open <= 1'b0;
      end
      if (next_pilot && phase == 3'd0) begin
        pilots_a <= pilots_a + 4'd1;
      end
      if (next_pilot && phase == 3'd3) begin
        pilots_b <= pilots_b + 4'd1;
      end
      if (!next_pilot) begin
        data_count <= data_count + 7'd1;
      end
    end
  end

  // Reservations for the row write and the buffer
  assign pair_reserve = re_take && !sym_drop && sym_core[1] && next_completes;
  assign pair_release = pair_take && pairs_reserved != 2'd0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_busy       <= 1'b0;
      pairs_reserved <= 2'd0;
    end else if (state == S_IDLE || state == S_STOP) begin
      raw_busy       <= 1'b0;
      pairs_reserved <= 2'd0;
    end else begin
      if (re_take && !sym_drop && !sym_core[1] && next_completes) begin
        raw_busy <= 1'b1;
      end else if (write_take && !write_llr) begin
        raw_busy <= 1'b0;
      end
      pairs_reserved <= pairs_reserved + 2'(pair_reserve) - 2'(pair_release);
    end
  end

  // RE register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= re_take;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (re_take) begin
      r0_drop        <= sym_drop;
      r0_pilot       <= next_pilot;
      r0_role_b      <= phase == 3'd3;
      r0_pilot_index <= (phase == 3'd3) ? pilots_b : pilots_a;
      r0_odd         <= data_count[0];
      r0_row         <= data_count[5:1];
      r0_last        <= re_count == 7'd71;
      r0_y           <= beat_data[23:0];
    end
  end

  assign r0_work      = r0_valid && !r0_drop && state != S_STOP;
  assign crs_bits_now = sym_core[0] ? crs_bits1 : crs_bits0;

  // A symbol has 12 pilots at each of its two pilot phases, so the pilot
  // index stays below 12 whenever a pilot is taken. The index has four bits,
  // and the read pads the sequence to 16 pairs of zeros, so that every index
  // reads a defined value.
  assign crs_bits_read = {8'd0, crs_bits_now};

  always_ff @(posedge gated_clk) begin
    if (r0_work && !r0_pilot && !r0_odd) begin
      half_re <= r0_y;
    end
  end

  // Symbol ends
  // Data of core symbol 0 wait for the next symbol, and only a core symbol 1
  // of the same target takes them.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid  <= 1'b0;
      pending_target <= 10'd0;
      pending_last   <= 1'b0;
      use_core0      <= 1'b0;
      fold_last      <= 1'b0;
    end else if (state == S_IDLE || state == S_STOP) begin
      pending_valid  <= 1'b0;
    end else if (state == S_HEADER && quiet && abandoned) begin
      pending_valid  <= 1'b0;
    end else if (r0_valid && r0_last && state == S_RECEIVE) begin
      pending_valid <= 1'b0;
      if (!r0_drop) begin
        case (sym_core)
          2'd0: begin
            pending_valid  <= 1'b1;
            pending_target <= sym_target;
            pending_last   <= sym_last;
          end
          2'd1: begin
            use_core0 <= pending_valid && pending_target == sym_target;
            fold_last <= sym_last || (pending_valid && pending_target == sym_target && pending_last);
          end
          default: begin
            use_core0 <= 1'b0;
            fold_last <= sym_last;
          end
        endcase
      end
    end
  end

  assign end_core0 = r0_valid && r0_last && !r0_drop && state == S_RECEIVE && sym_core == 2'd0;
  assign end_core1 = r0_valid && r0_last && !r0_drop && state == S_RECEIVE && sym_core == 2'd1;

  cse_pbch_estimate u_estimate (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .reset        (start && state == S_IDLE),
    .clear        (state == S_HEADER && quiet && !header_core[1]),
    .pilot_valid  (r0_work && r0_pilot),
    .pilot_role_b (r0_role_b),
    .pilot_bits   (crs_bits_read[2*r0_pilot_index +: 2]),
    .pilot_i      (r0_y[23:12]),
    .pilot_q      (r0_y[11:0]),
    .end_core0    (end_core0),
    .end_core1    (end_core1),
    .busy         (estimate_busy),
    .h_i          (h_i),
    .h_q          (h_q)
  );

  // Row buffer
  always_comb begin
    buffer_push      = 1'b0;
    buffer_push_data = {16'd0, r0_y, half_re};
    if (response_valid && response_to_seq && state != S_STOP) begin
      buffer_push      = 1'b1;
      buffer_push_data = response_data;
    end else if (r0_work && !r0_pilot && r0_odd && sym_core[1]) begin
      buffer_push      = 1'b1;
    end
  end

  assign buffer_head = buffer_data[buffer_read];
  assign buffer_pop  = pair_take || (fold_take && fold_word[0]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
      buffer_read  <= 1'b0;
      buffer_count <= 2'd0;
    end else if (state == S_IDLE || state == S_STOP) begin
      buffer_write <= 1'b0;
      buffer_read  <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      if (buffer_push) begin
        buffer_write <= !buffer_write;
      end
      if (buffer_pop) begin
        buffer_read <= !buffer_read;
      end
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(buffer_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (buffer_push) begin
      buffer_data[buffer_write] <= buffer_push_data;
    end
  end

  // Equalizer
  // words_owed counts LLR words between the equalizer input and the ring.
  // Three are allowed, so a finished row never finds the write register busy.
  assign pair_valid = buffer_count != 2'd0 && words_owed != 2'd3
                      && state != S_FOLD && state != S_STOP && state != S_IDLE;
  assign energy_start = state == S_SETTLE && !estimate_busy && !write_valid && !raw_busy && !ports_decided;

  cse_pbch_equalizer u_equalizer (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .ports        (ports_used),
    .llr_shift    (config_llr_shift),
    .h_i          (h_i),
    .h_q          (h_q),
    .pair_valid   (pair_valid),
    .pair_ready   (pair_ready),
    .pair         (buffer_head[47:0]),
    .pair_odd     (pair_odd),
    .energy_start (energy_start),
    .energy_done  (energy_done),
    .energy_ports (energy_ports),
    .word_valid   (word_valid),
    .word         (word),
    .busy         (equalizer_busy)
  );

  assign pair_take = pair_valid && pair_ready;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_odd   <= 1'b0;
      words_owed <= 2'd0;
      word_count <= 6'd0;
      pack_valid <= 1'b0;
    end else if (state == S_IDLE || state == S_STOP) begin
      pair_odd   <= 1'b0;
      words_owed <= 2'd0;
      word_count <= 6'd0;
      pack_valid <= 1'b0;
    end else if (state == S_HEADER && quiet) begin
      pair_odd   <= 1'b0;
      words_owed <= 2'd0;
      word_count <= 6'd0;
      pack_valid <= 1'b0;
    end else if (state == S_PREPARE) begin
      pair_odd   <= 1'b0;
      word_count <= use_core0 ? 6'd0 : 6'd24;
    end else begin
      if (pair_take) begin
        pair_odd <= !pair_odd;
      end
      words_owed <= words_owed + 2'(pair_take) - ((write_take && write_llr) ? 2'd2 : 2'd0);
      if (word_valid) begin
        word_count <= word_count + 6'd1;
        pack_valid <= !word_count[0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (word_valid && !word_count[0]) begin
      pack_low <= word;
    end
  end

  // Plain writes of RE rows and LLR rows
  assign write_take = write_valid && ring_wr_ready[write_ring];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (state == S_IDLE) begin
      write_valid <= 1'b0;
    end else if (r0_work && !r0_pilot && r0_odd && !sym_core[1]) begin
      write_valid <= 1'b1;
    end else if (word_valid && word_count[0] && state != S_STOP) begin
      write_valid <= 1'b1;
    end else if (write_take) begin
      write_valid <= 1'b0;
    end
  end

  // Core symbol 0 REs go to the other ring, core symbol 1 REs to the target
  // ring, and every LLR row to the other ring.
  always_ff @(posedge gated_clk) begin
    if (r0_work && !r0_pilot && r0_odd && !sym_core[1]) begin
      write_ring <= sym_core[0] ? sym_target[0] : !sym_target[0];
      write_addr <= SPARE_ROW + 9'(r0_row);
      write_data <= {16'd0, r0_y, half_re};
      write_llr  <= 1'b0;
    end else if (word_valid && word_count[0]) begin
      write_ring <= !sym_target[0];
      write_addr <= SPARE_ROW + 9'(word_count[5:1]);
      write_data <= {word, pack_low};
      write_llr  <= 1'b1;
    end
  end

  // Plain reads of RE rows and LLR rows
  always_comb begin
    read_base     = SPARE_ROW;
    read_limit    = 5'd24;
    seq_read_ring = !sym_target[0];
    if (state == S_EQUALIZE1) begin
      seq_read_ring = sym_target[0];
    end
    if (state == S_FOLD) begin
      read_base  = fold_source;
      read_limit = fold_total[5:1];
    end
  end

  assign seq_read_valid = (state == S_EQUALIZE0 || state == S_EQUALIZE1 || state == S_FOLD)
                          && read_count != read_limit
                          && (3'(buffer_count) + 3'(seq_outstanding)) < 3'd2;
  assign seq_read_addr  = read_base + 9'(read_count);
  assign seq_read_take  = seq_read_valid && ring_rd_ready[seq_read_ring];

  assign response_valid  = ring_rd_data_valid[0] || ring_rd_data_valid[1];
  assign response_data   = ring_rd_data_valid[0] ? ring_rd_data[0] : ring_rd_data[1];
  assign response_to_seq = seq_outstanding != 2'd0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count      <= 5'd0;
      seq_outstanding <= 2'd0;
    end else begin
      if (state == S_PREPARE || state == S_CLAIM || (state == S_EQUALIZE0 && read_count == read_limit)) begin
        read_count <= 5'd0;
      end else if (seq_read_take) begin
        read_count <= read_count + 5'd1;
      end
      seq_outstanding <= seq_outstanding + 2'(seq_read_take) - 2'(response_valid && response_to_seq);
    end
  end

  // Claim and fold setup
  assign slot_index = {sym_target[0], sym_target[2:1]};
  assign claim_valid = state == S_CLAIM && slot_valid[slot_index] && slot_frame[slot_index] != sym_target;
  assign claim_frame = slot_frame[slot_index];

  always_comb begin
    case (sym_target[2:1])
      2'd0: slot_base = 9'd0;
      2'd1: slot_base = 9'd120;
      2'd2: slot_base = 9'd240;
      default: slot_base = 9'd360;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (state == S_CLAIM) begin
      fold_core <= sym_core;
      if (sym_core == 2'd1) begin
        fold_total  <= use_core0 ? 6'd48 : 6'd24;
        fold_source <= use_core0 ? SPARE_ROW : SPARE_ROW + 9'd12;
        fold_addr   <= slot_base + (use_core0 ? 9'd0 : 9'd24);
      end else begin
        fold_total  <= 6'd36;
        fold_source <= SPARE_ROW;
        fold_addr   <= slot_base + (sym_core[0] ? 9'd84 : 9'd48);
      end
      if (slot_valid[slot_index] && slot_frame[slot_index] == sym_target) begin
        fold_clear_low  <= !slot_folded[slot_index][(sym_core == 2'd1 && use_core0) ? 2'd0 : sym_core];
        fold_clear_high <= !slot_folded[slot_index][1];
      end else begin
        fold_clear_low  <= 1'b1;
        fold_clear_high <= 1'b1;
      end
    end else if (fold_take) begin
      fold_addr <= fold_addr + 9'd1;
    end
  end

  // Fold
  assign fold_valid = state == S_FOLD && buffer_count != 2'd0 && fold_word != fold_total;
  assign fold_take  = fold_valid && ring_upd_ready[sym_target[0]];
  assign fold_llrs  = fold_word[0] ? buffer_head[63:32] : buffer_head[31:0];
  assign fold_clear = (fold_core == 2'd1 && fold_total == 6'd48 && fold_word >= 6'd24) ? fold_clear_high : fold_clear_low;

  for (genvar lane = 0; lane < 4; lane++) begin : g_operand
    assign fold_operand[16*lane +: 16] = {{8{fold_llrs[8*lane + 7]}}, fold_llrs[8*lane +: 8]};
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_word     <= 6'd0;
      burst_started <= 1'b0;
      burst_cycles  <= 16'd0;
    end else if (state == S_CLAIM) begin
      fold_word     <= 6'd0;
      burst_started <= 1'b0;
      burst_cycles  <= 16'd1;
    end else if (state == S_FOLD) begin
      if (fold_take) begin
        fold_word     <= fold_word + 6'd1;
        burst_started <= 1'b1;
      end
      if ((fold_take || burst_started) && fold_word != fold_total && burst_cycles != 16'hFFFF) begin
        burst_cycles <= burst_cycles + 16'd1;
      end
    end
  end

  // Copy length, from the burst of core symbol 1 to that of core symbol 3
  // The burst count starts at 1, which is the second port cycle of the last
  // update.
  assign copy_total     = 17'(copy_cycles) + 17'(burst_cycles);
  assign copy_saturated = copy_total[16] ? 16'hFFFF : copy_total[15:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_cycles <= 16'd0;
      fold_cycles <= 16'd0;
    end else if (start && state == S_IDLE) begin
      copy_cycles <= 16'd0;
    end else if (state == S_CLOSE) begin
      if (fold_core == 2'd1) begin
        copy_cycles <= burst_cycles;
      end else if (fold_core == 2'd3) begin
        copy_cycles <= 16'd0;
        fold_cycles <= copy_saturated;
      end else begin
        copy_cycles <= copy_saturated;
      end
    end
  end

  // Frame bookkeeping
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid    <= '0;
      slot_complete <= '0;
      for (int entry = 0; entry < 8; entry++) begin
        slot_frame[entry]  <= 10'd0;
        slot_folded[entry] <= 4'd0;
      end
    end else if (start && state == S_IDLE) begin
      slot_valid    <= '0;
      slot_complete <= '0;
    end else if (state == S_CLAIM && !(slot_valid[slot_index] && slot_frame[slot_index] == sym_target)) begin
      slot_valid[slot_index]    <= 1'b1;
      slot_complete[slot_index] <= 1'b0;
      slot_frame[slot_index]    <= sym_target;
      slot_folded[slot_index]   <= 4'd0;
    end else if (state == S_CLOSE) begin
      if (fold_core == 2'd1) begin
        slot_folded[slot_index][1] <= 1'b1;
        if (fold_total == 6'd48) begin
          slot_folded[slot_index][0] <= 1'b1;
        end
      end else begin
        slot_folded[slot_index][fold_core] <= 1'b1;
      end
      if (fold_last) begin
        slot_complete[slot_index] <= 1'b1;
      end
    end
  end

  // A stream is due when the newest four frames are all present.
  for (genvar back = 0; back < 4; back++) begin : g_present
    logic [9:0] frame;
    logic [2:0] index;
    assign frame = sym_target - 10'(back);
    assign index = {frame[0], frame[2:1]};
    assign present[back] = slot_valid[index] && slot_complete[index] && slot_frame[index] == frame
                           && slot_folded[index] == 4'hF;
  end

  assign push_valid = state == S_DUE && present == 4'hF;
  assign push_first = sym_target - 10'd3;

  // Streams
  assign stream_hold = state == S_SETTLE || state == S_ENERGY || state == S_PREPARE
                       || state == S_EQUALIZE0 || state == S_EQUALIZE1 || state == S_FLUSH
                       || state == S_CLAIM || state == S_CLAIM_WAIT || state == S_FOLD;
  assign stream_read_ready = ring_rd_ready[stream_read_ring] && !seq_read_valid;

  cse_pbch_stream u_stream (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .start          (start && state == S_IDLE),
    .abort          (stop_now),
    .stream_shift   (config_stream_shift),
    .ports_used     (ports_used),
    .push_valid     (push_valid),
    .push_first     (push_first),
    .claim_valid    (claim_valid),
    .claim_frame    (claim_frame),
    .claim_busy     (claim_busy),
    .hold           (stream_hold),
    .reads_idle     (stream_reads_idle),
    .rd_valid       (stream_read_valid),
    .rd_ring        (stream_read_ring),
    .rd_addr        (stream_read_addr),
    .rd_ready       (stream_read_ready),
    .rd_data_valid  (response_valid && !response_to_seq),
    .rd_data        (response_data),
    .gold_load      (stream_gold_load),
    .gold_advance   (stream_gold_advance),
    .gold_bits      (gold_bits),
    .announce_valid (announce_valid),
    .announce       (announce),
    .announce_ready (announce_ready),
    .error_valid    (error_valid),
    .error_code     (error_code),
    .error_frame    (error_frame),
    .busy           (stream_busy),
    .sb_valid       (sb_valid),
    .sb_data        (sb_data),
    .sb_ready       (sb_ready)
  );

  // Ring ports
  assign ring_rd_addr = seq_read_valid ? seq_read_addr : stream_read_addr;

  for (genvar ring = 0; ring < 2; ring++) begin : g_ports
    assign ring_upd_valid[ring] = fold_valid && sym_target[0] == 1'(ring);
    assign ring_wr_valid[ring]  = write_valid && write_ring == 1'(ring);
    assign ring_rd_valid[ring]  = (seq_read_valid && seq_read_ring == 1'(ring))
                                  || (stream_read_valid && !seq_read_valid && stream_read_ring == 1'(ring));
  end

  cse_rmw #(.FORMAT(2)) u_ring0_engine (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .upd_valid     (ring_upd_valid[0]),
    .upd_ready     (ring_upd_ready[0]),
    .upd_addr      (fold_addr),
    .upd_operand   (fold_operand),
    .upd_clear     (fold_clear),
    .wr_valid      (ring_wr_valid[0]),
    .wr_ready      (ring_wr_ready[0]),
    .wr_addr       (write_addr),
    .wr_data       (write_data),
    .rd_valid      (ring_rd_valid[0]),
    .rd_ready      (ring_rd_ready[0]),
    .rd_addr       (ring_rd_addr),
    .rd_data_valid (ring_rd_data_valid[0]),
    .rd_data       (ring_rd_data[0]),
    .res_valid     (),
    .res_addr      (),
    .res_word      (),
    .idle          (ring_idle[0]),
    .sram_enable   (sram_enable[0]),
    .sram_write    (sram_write[0]),
    .sram_addr     (sram_addr[0]),
    .sram_wdata    (sram_wdata[0]),
    .sram_rdata    (sram_rdata[0])
  );

  cse_rmw #(.FORMAT(2)) u_ring1_engine (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .upd_valid     (ring_upd_valid[1]),
    .upd_ready     (ring_upd_ready[1]),
    .upd_addr      (fold_addr),
    .upd_operand   (fold_operand),
    .upd_clear     (fold_clear),
    .wr_valid      (ring_wr_valid[1]),
    .wr_ready      (ring_wr_ready[1]),
    .wr_addr       (write_addr),
    .wr_data       (write_data),
    .rd_valid      (ring_rd_valid[1]),
    .rd_ready      (ring_rd_ready[1]),
    .rd_addr       (ring_rd_addr),
    .rd_data_valid (ring_rd_data_valid[1]),
    .rd_data       (ring_rd_data[1]),
    .res_valid     (),
    .res_addr      (),
    .res_word      (),
    .idle          (ring_idle[1]),
    .sram_enable   (sram_enable[1]),
    .sram_write    (sram_write[1]),
    .sram_addr     (sram_addr[1]),
    .sram_wdata    (sram_wdata[1]),
    .sram_rdata    (sram_rdata[1])
  );

  cse_sram_512x64 u_pbch_ring0 (
    .clk    (gated_clk),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_addr[0]),
    .wdata  (sram_wdata[0]),
    .rdata  (sram_rdata[0])
  );

  cse_sram_512x64 u_pbch_ring1 (
    .clk    (gated_clk),
    .enable (sram_enable[1]),
    .write  (sram_write[1]),
    .addr   (sram_addr[1]),
    .wdata  (sram_wdata[1]),
    .rdata  (sram_rdata[1])
  );

endmodule
