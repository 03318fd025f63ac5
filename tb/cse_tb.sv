// Figurine-CSE top-level self-checking testbench
`timescale 1ns/1ps

module cse_tb;

  // Case sizes
  localparam int OPS_MAX = 131072;
  localparam int SAMPLES_MAX = 40000;
  localparam int EXPECT_MAX = 8192;
  localparam int SOFT_MAX = 24576;
  localparam int PACKETS_MAX = 2048;
  localparam int PHASES = 256;
  localparam int KEYS = 17;
  localparam int CAPTURES = 16;
  localparam int STREAM_BEATS = 240;

  // Sequencer opcodes
  localparam logic [7:0] OP_RE = 8'h01;
  localparam logic [7:0] OP_WAIT = 8'h02;
  localparam logic [7:0] OP_SAMPLES = 8'h03;
  localparam logic [7:0] OP_WAIT_SAMPLES = 8'h04;
  localparam logic [7:0] OP_SYNC = 8'h05;
  localparam logic [7:0] OP_ST_READY = 8'h06;
  localparam logic [7:0] OP_SB_READY = 8'h07;
  localparam logic [7:0] OP_CORE_RESET = 8'h08;
  localparam logic [7:0] OP_CORE_RESET_LATER = 8'h09;
  localparam logic [7:0] OP_RF_RESET = 8'h0A;
  localparam logic [7:0] OP_WAIT_BEAT = 8'h0B;
  localparam logic [7:0] OP_WAIT_STATUS = 8'h0C;
  localparam logic [7:0] OP_RE_GAPS = 8'h0D;
  localparam logic [7:0] OP_BLOCK = 8'h0E;
  localparam logic [7:0] OP_QUIET = 8'h0F;
  localparam logic [7:0] OP_LABEL = 8'h11;
  localparam logic [7:0] OP_ALIGN_SAMPLES = 8'h12;
  localparam logic [7:0] OP_LIMIT = 8'h13;
  localparam logic [7:0] OP_FIGURE = 8'h14;
  localparam logic [7:0] OP_WAIT_OFFER = 8'h15;
  localparam logic [7:0] OP_RF_RESET_END = 8'h16;
  localparam logic [7:0] OP_END = 8'hFF;

  // Ready modes
  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STALLS = 3;
  localparam int READY_HOLD_AT = 4;

  // Expected entry flags
  localparam int FLAG_ORDERED = 0;
  localparam int FLAG_LANES = 1;
  localparam int FLAG_CAPTURE = 2;

  // Clocks
  real core_period = 8.421;
  real rf_period = 32.552;
  logic core_clk = 1'b0;
  logic rf_clk = 1'b0;

  // Ports
  logic        core_rst_n = 1'b0;
  logic        rf_rst_n = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        smp_valid = 1'b0;
  logic        re_valid = 1'b0;
  logic [39:0] re_data = '0;
  logic        re_ready;
  logic        st_valid;
  logic [31:0] st_data;
  logic        st_ready = 1'b0;
  logic        sb_valid;
  logic [63:0] sb_data;
  logic        sb_ready = 1'b0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  cse_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rf_clk     (rf_clk),
    .rf_rst_n   (rf_rst_n),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_valid  (smp_valid),
    .re_valid   (re_valid),
    .re_data    (re_data),
    .re_ready   (re_ready),
    .st_valid   (st_valid),
    .st_data    (st_data),
    .st_ready   (st_ready),
    .sb_valid   (sb_valid),
    .sb_data    (sb_data),
    .sb_ready   (sb_ready),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // Case files
  string test_name;
  logic [63:0] ops [0:OPS_MAX-1];
  logic [23:0] samples [0:SAMPLES_MAX-1];
  logic [95:0] expect_entry [0:EXPECT_MAX-1];
  logic [63:0] soft_expect [0:SOFT_MAX-1];
  int op_count;
  int sample_count;
  int entry_count;
  int soft_count;

  // Expected packets, indexed by packet
  int packet_total;
  int packet_first [PACKETS_MAX];
  int packet_key [PACKETS_MAX];
  int packet_phase [PACKETS_MAX];
  bit packet_ordered [PACKETS_MAX];
  bit packet_done [PACKETS_MAX];
  int stream_phase [PACKETS_MAX];
  int stream_total;
  int key_next [KEYS];
  int pending [PHASES];
  int ordered_list [PACKETS_MAX];
  int ordered_total;
  int ordered_next;

  // Run state
  int unsigned random_state = 32'h2545F491;
  int failures = 0;
  int max_failures = 1;
  int cycle = 0;
  int op_index = 0;
  bit checking = 1'b0;
  int limit_cycles = 4000000;
  logic [55:0] label = '0;
  int label_packets = 0;
  int label_beats = 0;

  // Link state, kept by the monitor
  int st_mode = READY_OFF;
  int st_param = 0;
  int sb_mode = READY_OFF;
  int sb_param = 0;
  int st_stall = 0;
  int sb_stall = 0;
  int packet_now = -1;
  int packet_word = 0;
  int packet_length = 0;
  bit expect_reset_done = 1'b1;
  int streams_announced = 0;
  int stream_now = 0;
  int beat_now = 0;
  int beats_taken = 0;
  int packets_taken [KEYS];
  int packets_received = 0;
  int lanes = -1;
  logic [23:0] captured [CAPTURES];
  bit st_held = 1'b0;
  logic [31:0] st_held_data;
  bit sb_held = 1'b0;
  logic [63:0] sb_held_data;

  // Reset window
  bit reset_window = 1'b1;
  int edges_since_fall = 0;
  int edges_since_rise = -1;
  bit abandon_block = 1'b0;
  bit in_block = 1'b0;
  real last_edge_time = 0.0;

  // Sample driver requests
  int sample_next = 0;
  int sample_request = 0;
  int sample_period = 16;
  bit sample_align = 1'b0;
  bit sample_busy = 1'b0;

  // Helpers

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic string label_text(logic [55:0] text);
    string result = "";
    for (int k = 6; k >= 0; k--) begin
      if (text[8*k +: 8] != 8'h00)
        result = {result, string'(text[8*k +: 8])};
    end
    return result;
  endfunction

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL %s: %s (op %0d, cycle %0d, time %0t)", test_name, message, op_index, cycle, $realtime);
    if (failures >= max_failures)
      $finish;
  endtask

  function automatic int key_of(logic [31:0] header);
    if (header[31:28] == 4'd5)
      return (header[23:16] >= 8'd1 && header[23:16] <= 8'd8) ? 8 + int'(header[23:16]) : 0;
    return int'(header[31:28]);
  endfunction

  function automatic bit phases_done(int phase);
    for (int p = 0; p <= phase && p < PHASES; p++)
      if (pending[p] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.421;
    forever begin
      #(core_period / 2.0);
      if (!core_clk)
        last_edge_time = $realtime;
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(rf_period / 3.0);
    forever begin
      #(rf_period / 2.0) rf_clk = ~rf_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n == 1'b0 || reset_window)
      edges_since_fall++;
    if (edges_since_rise >= 0)
      edges_since_rise++;
  end

  // Load the case

  task automatic load_case();
    int stream;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("max_failures=%d", max_failures))
      max_failures = 1;
    begin
      int unsigned seed;
      if ($value$plusargs("seed=%d", seed))
        random_state = seed * 32'h9E3779B9 + 32'h2545F491;
    end

    $readmemh($sformatf("tests/cases/%s/ops.hex", test_name), ops);
    $readmemh($sformatf("tests/cases/%s/samples.hex", test_name), samples);
    $readmemh($sformatf("tests/cases/%s/status.hex", test_name), expect_entry);
    $readmemh($sformatf("tests/cases/%s/soft.hex", test_name), soft_expect);
    op_count = int'(ops[0]);
    sample_count = int'(samples[0]);
    entry_count = int'(expect_entry[0]);
    soft_count = int'(soft_expect[0]);
    if (op_count <= 0 || op_count >= OPS_MAX || entry_count >= EXPECT_MAX
        || sample_count >= SAMPLES_MAX || soft_count >= SOFT_MAX)
      fail("case files missing or too large");

    // Index the expected packets
    packet_total = 0;
    stream = 0;
    ordered_total = 0;
    for (int p = 0; p < PHASES; p++)
      pending[p] = 0;
    for (int k = 0; k < KEYS; k++) begin
      key_next[k] = 0;
      packets_taken[k] = 0;
    end
    for (int e = 1; e <= entry_count; ) begin
      logic [31:0] header = expect_entry[e][31:0];
      int phase = int'(expect_entry[e][71:64]);
      packet_first[packet_total] = e;
      packet_key[packet_total] = key_of(header);
      packet_phase[packet_total] = phase;
      packet_ordered[packet_total] = expect_entry[e][88 + FLAG_ORDERED];
      packet_done[packet_total] = 1'b0;
      pending[phase]++;
      if (packet_ordered[packet_total]) begin
        ordered_list[ordered_total] = packet_total;
        ordered_total++;
      end
      if (header[31:28] == 4'd4) begin
        stream_phase[stream] = phase;
        pending[phase]++;
        stream++;
      end
      e += 1 + int'(header[27:24]);
      packet_total++;
    end
    stream_total = stream;
    ordered_next = 0;
    if (soft_count != stream_total * STREAM_BEATS)
      fail("soft-bit expectations do not match the stream count");
    $display("case %s: %0d ops, %0d samples, %0d packets, %0d streams",
             test_name, op_count, sample_count, packet_total, stream_total);
  endtask

  // Status and soft-bit links

  task automatic status_beat(logic [31:0] beat);
    int entry;
    logic [31:0] mask;
    logic [31:0] want;

    if (packet_now < 0) begin
      int key = key_of(beat);
      int found = -1;
      if (expect_reset_done && beat[31:28] != 4'd1)
        fail($sformatf("first packet after reset is %h, not RESET_DONE", beat));
      expect_reset_done = 1'b0;
      if (key != 0) begin
        for (int p = key_next[key]; p < packet_total; p++) begin
          if (packet_key[p] == key && !packet_done[p]) begin
            found = p;
            break;
          end
        end
      end
      if (found < 0)
        fail($sformatf("unexpected status packet %h", beat));
      key_next[key] = found + 1;
      packet_now = found;
      packet_word = 0;
      packet_length = int'(beat[27:24]);
      if (packet_ordered[found]) begin
        if (ordered_next >= ordered_total || packet_key[ordered_list[ordered_next]] != key
            && !(packet_key[ordered_list[ordered_next]] > 8 && key > 8))
          fail($sformatf("packet %h out of the fixed order of types", beat));
        ordered_next++;
      end
      if (beat[31:28] == 4'd4)
        streams_announced++;
    end

    entry = packet_first[packet_now] + packet_word;
    mask = expect_entry[entry][63:32];
    want = expect_entry[entry][31:0];
    if (((beat ^ want) & mask) != 0)
      fail($sformatf("status beat %0d of packet %0d is %h, expected %h (mask %h)",
                     packet_word, packet_now, beat, want, mask));
    if (expect_entry[entry][88 + FLAG_LANES]) begin
      if (lanes < 0) begin
        lanes = int'(beat[3:0]);
        if (lanes < 2 || lanes > 6)
          fail($sformatf("correlator lane count %0d outside 2 to 6", lanes));
      end else if (int'(beat[3:0]) != lanes) begin
        fail($sformatf("lane count %0d differs from the first RESET_DONE (%0d)", beat[3:0], lanes));
      end
    end
    if (expect_entry[entry][88 + FLAG_CAPTURE])
      captured[int'(expect_entry[entry][83:80])] = beat[23:0];

    if (packet_word == packet_length) begin
      int phase = packet_phase[packet_now];
      packet_done[packet_now] = 1'b1;
      packets_taken[packet_key[packet_now]]++;
      pending[phase]--;
      packets_received++;
      label_packets++;
      packet_now = -1;
    end else begin
      packet_word++;
    end
  endtask

  task automatic soft_beat(logic [63:0] beat);
    logic [63:0] want = soft_expect[1 + stream_now * STREAM_BEATS + beat_now];
    if (beat !== want)
      fail($sformatf("stream %0d beat %0d is %h, expected %h", stream_now, beat_now, beat, want));
    beats_taken++;
    label_beats++;
    beat_now++;
    if (beat_now == STREAM_BEATS) begin
      pending[stream_phase[stream_now]]--;
      stream_now++;
      beat_now = 0;
    end
  endtask

  function automatic logic pick_ready(int mode, int param, inout int stall, input bit hold);
    case (mode)
      READY_ON: return 1'b1;
      READY_OFF: return 1'b0;
      READY_RANDOM: return (next_random() % 256) >= param;
      READY_STALLS: begin
        if (stall > 0) begin
          stall--;
          return 1'b0;
        end
        if ((next_random() % 256) < param) begin
          stall = int'(next_random() % 200);
          return 1'b0;
        end
        return 1'b1;
      end
      default: return !hold;
    endcase
  endfunction

  // Every output is judged half a cycle before the edge that uses it, when
  // both sides are stable, so the bench and the block never race.
  always @(negedge core_clk) begin
    bit in_reset = (edges_since_fall >= 2) && (core_rst_n == 1'b0 || edges_since_rise <= 1);

    if (core_rst_n == 1'b0) begin
      st_held = 1'b0;
      sb_held = 1'b0;
    end

    if (checking && !reset_window) begin
      if ($isunknown({re_ready, st_valid, sb_valid}))
        fail("unknown value on re_ready, st_valid or sb_valid");
      if (st_valid && $isunknown(st_data))
        fail("unknown value on st_data");
      if (sb_valid && $isunknown(sb_data))
        fail("unknown value on sb_data");
      if (st_held && (!st_valid || st_data !== st_held_data))
        fail("status beat withdrawn or changed before it was taken");
      if (sb_held && (!sb_valid || sb_data !== sb_held_data))
        fail("soft-bit beat withdrawn or changed before it was taken");
    end

    if (checking && in_reset && (re_ready || st_valid || sb_valid))
      fail("a port is ready or valid two edges after core_rst_n fell");

    st_ready = pick_ready(st_mode, st_param, st_stall, 1'b0);
    sb_ready = pick_ready(sb_mode, sb_param, sb_stall, beat_now == sb_param);

    st_held = 1'b0;
    sb_held = 1'b0;
    if (checking && !reset_window) begin
      if (sb_valid) begin
        if (stream_now >= streams_announced)
          fail("soft-bit beat offered before its PBCH_STREAM packet was taken");
        if (sb_ready)
          soft_beat(sb_data);
        else begin
          sb_held = 1'b1;
          sb_held_data = sb_data;
        end
      end
      if (st_valid) begin
        if (st_ready)
          status_beat(st_data);
        else begin
          st_held = 1'b1;
          st_held_data = st_data;
        end
      end
    end
  end

  // Port outputs leave flops, so they may change only at a core_clk edge.
  always @(re_ready or st_valid or sb_valid) begin
    if (checking && $realtime != last_edge_time)
      fail("re_ready, st_valid or sb_valid changed between core_clk edges");
  end

  // Samples

  initial begin
    forever begin
      wait (sample_request > 0);
      sample_busy = 1'b1;
      if (sample_align) begin
        @(posedge rf_rst_n);
        sample_align = 1'b0;
      end else begin
        @(negedge rf_clk);
      end
      while (sample_request > 0) begin
        if (sample_next >= sample_count)
          fail("sample file exhausted");
        smp_valid = 1'b1;
        {smp_i, smp_q} = samples[1 + sample_next];
        sample_next++;
        sample_request--;
        @(negedge rf_clk);
        smp_valid = 1'b0;
        smp_i = '0;
        smp_q = '0;
        repeat (sample_period - 1) @(negedge rf_clk);
      end
      sample_busy = 1'b0;
    end
  end

  // Resets

  task automatic core_reset(int hold);
    @(posedge core_clk);
    #(core_period * 0.3);
    edges_since_fall = 0;
    edges_since_rise = -1;
    core_rst_n = 1'b0;
    repeat (hold) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    edges_since_rise = 0;

    // Nothing moves between the second edge after the fall and now, so the
    // partial packet and any stream that was cut can be dropped here.
    if (packet_now >= 0) begin
      packet_done[packet_now] = 1'b1;
      pending[packet_phase[packet_now]]--;
      packet_now = -1;
    end
    while (stream_now < streams_announced) begin
      pending[stream_phase[stream_now]]--;
      stream_now++;
    end
    beat_now = 0;
    expect_reset_done = 1'b1;
  endtask

  task automatic core_reset_later(int delay, int hold);
    fork
      begin
        repeat (delay) @(posedge core_clk);
        fork
          begin
            wait (edges_since_fall >= 2 && core_rst_n == 1'b0);
            abandon_block = in_block;
          end
        join_none
        core_reset(hold);
      end
    join_none
  endtask

  // Sequencer

  task automatic send_beat(logic [39:0] data, int gaps);
    if (gaps > 0 && (next_random() % 256) < gaps) begin
      @(negedge core_clk);
      re_valid = 1'b0;
      repeat (int'(next_random() % 4)) @(negedge core_clk);
    end
    @(negedge core_clk);
    if (abandon_block)
      return;
    re_valid = 1'b1;
    re_data = data;
    for (int wait_cycles = 0; !re_ready; wait_cycles++) begin
      if (wait_cycles > 200000)
        fail("re_ready stayed low for 200000 cycles");
      @(negedge core_clk);
      if (abandon_block)
        return;
    end

    // Taken at the next edge; drop valid just after it so that no later op
    // can leave the beat on the link for a second transfer.
    @(posedge core_clk);
    #(core_period * 0.1);
    re_valid = 1'b0;
  endtask

  task automatic wait_until_done(int phase, int watchdog);
    for (int wait_cycles = 0; !phases_done(phase); wait_cycles++) begin
      if (wait_cycles > watchdog)
        fail($sformatf("expected packets of phase %0d missing after %0d cycles (%0d packets, %0d beats so far)",
                       phase, watchdog, packets_received, beats_taken));
      @(negedge core_clk);
    end
  endtask

  task automatic run_figure(int slot, int figure);
    int value = int'(captured[slot]);
    case (figure)
      0: begin
        $display("FIGURE pss_sample_cycles %0d", value);
        if (value <= 0 || value > 16 * ((12 + lanes - 1) / lanes))
          fail($sformatf("PSS_SAMPLE_CYCLES %0d outside 1 to %0d", value, 16 * ((12 + lanes - 1) / lanes)));
      end
      1: begin
        $display("FIGURE pss_lanes %0d", value & 15);
        if ((value & 15) != lanes)
          fail("CAPABILITY differs from RESET_DONE");
      end
      default: begin
        $display("FIGURE pbch_fold_cycles %0d", value);
        if (value <= 0 || value > 240)
          fail($sformatf("PBCH_FOLD_CYCLES %0d outside 1 to 240", value));
      end
    endcase
  endtask

  task automatic run_ops();
    int gaps = 0;
    int skipped = 0;
    for (int index = 1; index <= op_count; index++) begin
      logic [63:0] op = ops[index];
      logic [55:0] argument = op[55:0];
      op_index = index;

      if (abandon_block && op[63:56] != OP_BLOCK) begin
        skipped++;
        continue;
      end

      case (op[63:56])
        OP_RE: send_beat(op[39:0], gaps);

        OP_WAIT: begin
          @(negedge core_clk);
          re_valid = 1'b0;
          repeat (int'(argument[31:0])) @(negedge core_clk);
        end

        OP_SAMPLES: begin
          wait (sample_request == 0);
          sample_period = int'(argument[55:48]);
          sample_request = int'(argument[31:0]);
        end

        OP_ALIGN_SAMPLES: sample_align = 1'b1;

        OP_WAIT_SAMPLES: begin
          wait (sample_request == 0);
          wait (!sample_busy);
        end

        OP_SYNC: begin
          @(negedge core_clk);
          re_valid = 1'b0;
          wait_until_done(int'(argument[39:32]), int'(argument[31:0]));
          if (label != '0) begin
            $display("check %s: %0d packets, %0d soft-bit beats", label_text(label), label_packets, label_beats);
            label = '0;
            label_packets = 0;
            label_beats = 0;
          end
        end

        OP_ST_READY: begin
          st_mode = int'(argument[15:8]);
          st_param = int'(argument[7:0]);
          st_stall = 0;
        end

        OP_SB_READY: begin
          sb_mode = int'(argument[15:8]);
          sb_param = int'(argument[7:0]) | (int'(argument[23:16]) << 8);
          sb_stall = 0;
        end

        OP_CORE_RESET: begin
          re_valid = 1'b0;
          core_reset(int'(argument[31:0]));
        end

        OP_CORE_RESET_LATER: core_reset_later(int'(argument[31:0]), int'(argument[47:32]));

        OP_RF_RESET: begin
          @(posedge rf_clk);
          #(rf_period * 0.4);
          rf_rst_n = 1'b0;
          repeat (int'(argument[31:0])) @(posedge rf_clk);
          if (!argument[40]) begin
            @(negedge rf_clk);
            rf_rst_n = 1'b1;
          end
        end

        // Released on a falling edge, so that an aligned sample is taken on
        // the first rising edge after the release.
        OP_RF_RESET_END: begin
          @(negedge rf_clk);
          rf_rst_n = 1'b1;
        end

        OP_WAIT_BEAT: begin
          // beat_now counts beats of the current stream, beats_taken all beats
          for (int wait_cycles = 0; beats_taken < int'(argument[31:0]); wait_cycles++) begin
            if (wait_cycles > 400000)
              fail($sformatf("soft-bit beat %0d never came", argument[31:0]));
            @(negedge core_clk);
          end
        end

        OP_WAIT_OFFER: begin
          for (int wait_cycles = 0; !(sb_valid && beat_now == sb_param); wait_cycles++) begin
            if (wait_cycles > 400000)
              fail("held soft-bit beat never offered");
            @(negedge core_clk);
          end
        end

        OP_WAIT_STATUS: begin
          for (int wait_cycles = 0; packets_taken[int'(argument[39:32])] < int'(argument[31:0]); wait_cycles++) begin
            if (wait_cycles > 2000000)
              fail($sformatf("status packet of key %0d number %0d never came", argument[39:32], argument[31:0]));
            @(negedge core_clk);
          end
        end

        OP_RE_GAPS: gaps = int'(argument[7:0]);

        OP_BLOCK: begin
          in_block = argument[0];
          if (!argument[0] && abandon_block) begin
            $display("core reset in mid-traffic: %0d RE link ops left unsent", skipped);
            skipped = 0;
            abandon_block = 1'b0;
            @(negedge core_clk);
            re_valid = 1'b0;
          end
        end

        OP_QUIET: begin
          @(negedge core_clk);
          re_valid = 1'b0;
          repeat (int'(argument[31:0])) begin
            @(negedge core_clk);
            if (st_valid || sb_valid)
              fail($sformatf("beat offered where none is due (status %b %h, soft-bit %b)",
                             st_valid, st_data, sb_valid));
          end
        end

        OP_LABEL: label = argument;

        OP_LIMIT: limit_cycles = int'(argument[31:0]);

        OP_FIGURE: run_figure(int'(argument[7:0]), int'(argument[15:8]));

        OP_END: return;

        default: fail($sformatf("bad op %h at %0d", op, index));
      endcase
    end
  endtask

  // Watchdog
  initial begin
    #1;
    forever begin
      @(posedge core_clk);
      if (cycle > limit_cycles)
        fail($sformatf("watchdog: run exceeded %0d cycles", limit_cycles));
    end
  end

  // Run
  initial begin
    load_case();

    // The first reset must act before any output is judged.
    core_rst_n = 1'b0;
    rf_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    edges_since_rise = 0;
    @(negedge rf_clk);
    rf_rst_n = 1'b1;
    wait (edges_since_rise >= 2);
    @(negedge core_clk);
    reset_window = 1'b0;

    // The core sees the sample side in reset for three rf_clk edges and a
    // synchronizer after rf_rst_n rises, and a START_PSS in that time would
    // end at once with SAMPLE_GAP.
    fork
      repeat (64) @(negedge core_clk);
    join_none
    checking = 1'b1;
    st_mode = READY_ON;
    sb_mode = READY_ON;
    wait fork;

    run_ops();

    for (int p = 0; p < PHASES; p++)
      if (pending[p] != 0)
        fail($sformatf("%0d expected packets or streams of phase %0d never came", pending[p], p));
    if (packet_now >= 0 || beat_now != 0)
      fail("a packet or stream was left incomplete");
    $display("%0d status packets and %0d soft-bit beats checked in %0d cycles",
             packets_received, beats_taken, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
