// Unit testbench of the packet control
module tb_pkt_ctrl;

  localparam int LANES = 6;

  // Error codes
  localparam int BAD_KIND   = 1;
  localparam int BAD_CONFIG = 2;
  localparam int BUSY       = 3;
  localparam int SAMPLE_GAP = 4;
  localparam int OVERRUN    = 5;
  localparam int CUT        = 6;
  localparam int RE_COUNT   = 7;
  localparam int ABORTED    = 8;

  // Clock and resets
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic port_rst_n;
  logic rst_n;

  always #4 clk = !clk;

  cse_reset_sync #(.ASYNC_ASSERT(1'b0)) u_reset_sync (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (1'b0),
    .port_rst_n  (port_rst_n),
    .logic_rst_n (rst_n)
  );

  // Device under test
  logic             re_valid = 1'b0;
  logic [39:0]      re_data = '0;
  logic             re_ready;
  logic             st_valid;
  logic [31:0]      st_data;
  logic             st_ready = 1'b0;
  logic             pss_start;
  logic             pss_abort;
  logic [15:0]      cfg_nco_freq;
  logic [7:0]       cfg_pss_halfframes;
  logic [4:0]       cfg_pss_shift;
  logic             pss_running;
  logic             pss_done;
  logic             pss_stopped;
  logic [12*28-1:0] pss_candidates;
  logic [7:0]       pss_sample_cycles = 8'd0;
  logic             rf_in_reset = 1'b0;
  logic             sss_start;
  logic             sss_abort;
  logic [1:0]       cfg_sss_nid2;
  logic [7:0]       cfg_sss_frames;
  logic [3:0]       cfg_sss_shift;
  logic             sss_running;
  logic             sss_done;
  logic [31:0]      sss_result;
  logic             pbch_start;
  logic             pbch_abort;
  logic [8:0]       cfg_cell_id;
  logic [1:0]       cfg_pbch_ports;
  logic [3:0]       cfg_llr_shift;
  logic [2:0]       cfg_stream_shift;
  logic             pbch_running;
  logic             pbch_announce_valid;
  logic [11:0]      pbch_announce;
  logic             pbch_announce_ready;
  logic             pbch_error_valid;
  logic [2:0]       pbch_error_code;
  logic [9:0]       pbch_error_frame;
  logic [15:0]      pbch_fold_cycles = 16'd0;
  logic             sss_beat_valid;
  logic             sss_beat_ready;
  logic             pbch_beat_valid;
  logic             pbch_beat_ready;
  logic             beat_header;
  logic [35:0]      beat_data;
  logic [6:0]       beat_index;

  cse_pkt_ctrl #(.CORR_LANES(LANES)) dut (.*);

  tb_pss_unit u_pss (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (pss_start),
    .abort       (pss_abort),
    .nco_freq    (cfg_nco_freq),
    .half_frames (cfg_pss_halfframes),
    .shift       (cfg_pss_shift),
    .running     (pss_running),
    .done        (pss_done),
    .stopped     (pss_stopped),
    .candidates  (pss_candidates)
  );

  tb_sss_unit u_sss (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (sss_start),
    .abort       (sss_abort),
    .nid2        (cfg_sss_nid2),
    .frames      (cfg_sss_frames),
    .shift       (cfg_sss_shift),
    .beat_valid  (sss_beat_valid),
    .beat_ready  (sss_beat_ready),
    .beat_header (beat_header),
    .beat_data   (beat_data),
    .beat_index  (beat_index),
    .running     (sss_running),
    .done        (sss_done),
    .result      (sss_result)
  );

  tb_pbch_unit u_pbch (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (pbch_start),
    .abort          (pbch_abort),
    .cell_id        (cfg_cell_id),
    .ports_mode     (cfg_pbch_ports),
    .llr_shift      (cfg_llr_shift),
    .stream_shift   (cfg_stream_shift),
    .beat_valid     (pbch_beat_valid),
    .beat_ready     (pbch_beat_ready),
    .beat_header    (beat_header),
    .beat_data      (beat_data),
    .beat_index     (beat_index),
    .running        (pbch_running),
    .announce_valid (pbch_announce_valid),
    .announce       (pbch_announce),
    .announce_ready (pbch_announce_ready),
    .error_valid    (pbch_error_valid),
    .error_code     (pbch_error_code),
    .error_frame    (pbch_error_frame)
  );

  // Bookkeeping
  int failures = 0;
  int test_failures_at_start;
  int tests_passed = 0;
  int tests_failed = 0;
  int packets_checked = 0;
  string test_name = "";

  function automatic void fail(string message);
    failures++;
    $error("[%s] %s", test_name, message);
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    test_failures_at_start = failures;
    $display("test %s", name);
  endtask

  task automatic end_test();
    if (failures == test_failures_at_start) begin
      tests_passed++;
    end else begin
      tests_failed++;
      $display("test %s FAILED", test_name);
    end
  endtask

  // RE link driver
  bit [39:0] re_queue [$];
  int        re_gap_percent = 30;
  bit        re_flush = 0;

  always @(posedge clk) begin
    if (re_flush) begin
      re_flush = 0;
      re_queue.delete();
      re_valid <= 1'b0;
    end else if (!re_valid || re_ready) begin
      if ((re_queue.size() > 0) && ($urandom_range(0, 99) >= re_gap_percent)) begin
        re_valid <= 1'b1;
        re_data  <= re_queue.pop_front();
      end else begin
        re_valid <= 1'b0;
      end
    end
  end

  function automatic bit [39:0] beat_config(bit [7:0] address, bit [23:0] value);
    return {4'd3, address, 4'd0, value};
  endfunction

  function automatic bit [39:0] beat_command(bit [3:0] opcode, bit [7:0] address = 8'd0);
    return {4'd4, opcode, address, 24'd0};
  endfunction

  function automatic bit [39:0] beat_symbol_header(bit [2:0] symbol_type);
    bit [35:0] fields;
    fields = {$urandom, 4'($urandom)};
    fields[34:32] = symbol_type;
    fields[1:0]   = 2'd0;
    return {4'd1, fields};
  endfunction

  function automatic bit [39:0] beat_re(bit [23:0] iq);
    return {4'd2, 12'd0, iq};
  endfunction

  // st_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_DROPS  = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STALLS = 3;
  localparam int READY_HELD   = 4;

  int ready_mode = READY_ALWAYS;
  int stall_left = 0;

  always @(posedge clk) begin
    case (ready_mode)
      READY_ALWAYS: st_ready <= 1'b1;
      READY_DROPS:  st_ready <= $urandom_range(0, 7) != 0;
      READY_RANDOM: st_ready <= 1'($urandom_range(0, 1));
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          st_ready <= 1'b0;
        end else if ($urandom_range(0, 40) == 0) begin
          stall_left = $urandom_range(20, 150);
          st_ready <= 1'b0;
        end else begin
          st_ready <= 1'b1;
        end
      end
      default: st_ready <= 1'b0;
    endcase
  end

  function automatic void random_ready_mode();
    ready_mode = $urandom_range(READY_ALWAYS, READY_STALLS);
  endfunction

  // Expected status packets
  typedef bit [31:0] beat_list [$];

  beat_list expected [$];

  function automatic bit [31:0] header(int packet_type, int length, bit [23:0] field);
    return {4'(packet_type), 4'(length), field};
  endfunction

  function automatic void expect_error(int code, bit [9:0] detail = 10'd0);
    beat_list packet;
    packet.push_back(header(5, 0, {8'(code), 6'd0, detail}));
    expected.push_back(packet);
  endfunction

  function automatic void expect_reg_value(bit [7:0] address, bit [23:0] value);
    beat_list packet;
    packet.push_back(header(6, 1, {16'd0, address}));
    packet.push_back({8'd0, value});
    expected.push_back(packet);
  endfunction

  function automatic void expect_reset_done();
    beat_list packet;
    packet.push_back(header(1, 0, 24'(LANES)));
    expected.push_back(packet);
  endfunction

  function automatic void expect_pss_result(bit [12*28-1:0] candidates);
    beat_list packet;
    packet.push_back(header(2, 12, 24'd0));
    for (int i = 0; i < 12; i++) begin
      packet.push_back({4'(i), candidates[28*i +: 28]});
    end
    expected.push_back(packet);
  endfunction

  function automatic void expect_sss_result(bit [31:0] result, bit [1:0] nid2);
    beat_list packet;
    int identity;
    identity = 3 * int'(result[31:24]) + int'(nid2);
    packet.push_back(header(3, 1, 24'(identity)));
    packet.push_back(result);
    expected.push_back(packet);
  endfunction

  function automatic void expect_pbch_stream(bit [11:0] announce);
    beat_list packet;
    packet.push_back(header(4, 0, {12'd0, announce}));
    expected.push_back(packet);
  endfunction

  // Status link monitor
  beat_list received_packet;
  int       received_length;
  bit       held = 0;
  bit [31:0] held_data;
  bit       announce_ready_expected = 0;

  function automatic string show(beat_list packet);
    string text = "";
    foreach (packet[i]) begin
      text = {text, $sformatf(" %08x", packet[i])};
    end
    return text;
  endfunction

  function automatic void check_packet(beat_list packet);
    beat_list want;
    packets_checked++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected packet%s", show(packet)));
      return;
    end
    want = expected.pop_front();
    if (packet != want) begin
      fail($sformatf("packet%s, expected%s", show(packet), show(want)));
    end
  endfunction

  always @(posedge clk) begin
    // A beat refused by st_ready must stay until taken
    if (held && port_rst_n && (!st_valid || (st_data != held_data))) begin
      fail("status beat withdrawn or changed before it was taken");
    end
    held      <= st_valid && !st_ready && port_rst_n;
    held_data <= st_data;

    // announce_ready one cycle after the PBCH_STREAM header was taken
    if (rst_n && (pbch_announce_ready !== announce_ready_expected)) begin
      fail($sformatf("pbch_announce_ready %b, expected %b", pbch_announce_ready, announce_ready_expected));
    end
    announce_ready_expected <= st_valid && st_ready && (received_packet.size() == 0) && (st_data[31:28] == 4'd4);

    if (!port_rst_n) begin
      received_packet.delete();
    end else if (st_valid && st_ready) begin
      if (received_packet.size() == 0) begin
        received_length = int'(st_data[27:24]);
      end
      received_packet.push_back(st_data);
      if (received_packet.size() == received_length + 1) begin
        check_packet(received_packet);
        received_packet.delete();
      end
    end
  end

  // Expected unit beats
  bit [43:0] sss_expected [$];
  bit [43:0] pbch_expected [$];
  bit        sss_on = 0;
  bit        pbch_on = 0;

  // Queues a symbol of type symbol_type with count REs, and the beats the
  // units should see from it given sss_on and pbch_on.
  task automatic send_symbol(bit [2:0] symbol_type, int count = 72, int idle_percent = 0);
    bit [39:0] symbol_header;
    bit [23:0] iq;
    int        route;
    symbol_header = beat_symbol_header(symbol_type);
    route = 0;
    if (((symbol_type == 3'd1) || (symbol_type == 3'd2)) && sss_on) begin
      route = 1;
    end
    if ((symbol_type == 3'd3) && pbch_on) begin
      route = 2;
    end
    re_queue.push_back(symbol_header);
    if (route == 1) begin
      sss_expected.push_back({1'b1, symbol_header[35:0], 7'd0});
    end
    if (route == 2) begin
      pbch_expected.push_back({1'b1, symbol_header[35:0], 7'd0});
    end
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(0, 99) < idle_percent) begin
        re_queue.push_back({4'd0, 36'($urandom)});
      end
      iq = 24'($urandom);
      // Bits 35 to 24 of an RE must be 0. Junk there is not passed on.
      re_queue.push_back(beat_re(iq) | {4'd0, 12'($urandom_range(0, 3) == 0 ? $urandom : 0), 24'd0});
      if ((route == 1) && (i < 72)) begin
        sss_expected.push_back({1'b0, 12'd0, iq, 7'(i)});
      end
      if ((route == 2) && (i < 72)) begin
        pbch_expected.push_back({1'b0, 12'd0, iq, 7'(i)});
      end
    end
  endtask

  task automatic check_unit_beats();
    if (u_sss.received != sss_expected) begin
      fail($sformatf("sss beats: %0d received, %0d expected, or different", u_sss.received.size(), sss_expected.size()));
    end
    if (u_pbch.received != pbch_expected) begin
      fail($sformatf("pbch beats: %0d received, %0d expected, or different", u_pbch.received.size(), pbch_expected.size()));
    end
    u_sss.received.delete();
    u_pbch.received.delete();
    sss_expected.delete();
    pbch_expected.delete();
  endtask

  // Register model
  bit [23:0] register_model [10];

  function automatic void reset_register_model();
    foreach (register_model[i]) begin
      register_model[i] = 24'd0;
    end
    register_model[1] = 24'd1;
    register_model[4] = 24'd1;
  endfunction

  function automatic int field_bits(int address);
    case (address)
      0: return 16;
      1: return 8;
      2: return 5;
      3: return 2;
      4: return 8;
      5: return 4;
      6: return 9;
      7: return 2;
      8: return 4;
      9: return 3;
      default: return 0;
    endcase
  endfunction

  function automatic bit [23:0] field_mask(int address);
    return 24'((32'd1 << field_bits(address)) - 32'd1);
  endfunction

  function automatic bit refused(int address, bit [23:0] value);
    bit [23:0] masked;
    int        field;
    if (address > 9) begin
      return 1'b1;
    end
    masked = value & field_mask(address);
    field  = int'(masked);
    case (address)
      1: return field < 1;
      2: return field > 24;
      3: return field > 2;
      4: return (field < 1) || (field > 128);
      6: return field > 503;
      9: return field > 4;
      default: return 1'b0;
    endcase
  endfunction

  // Read-only addresses refuse a write, and other unknown ones ignore it
  task automatic write_register(bit [7:0] address, bit [23:0] value);
    re_queue.push_back(beat_config(address, value));
    if ((address >= 8'h10) && (address <= 8'h13)) begin
      expect_error(BAD_CONFIG);
    end else if (address > 8'h09) begin
      return;
    end else if (refused(int'(address), value)) begin
      expect_error(BAD_CONFIG);
    end else begin
      register_model[address[3:0]] = value & field_mask(int'(address));
    end
  endtask

  function automatic bit [23:0] read_model(bit [7:0] address);
    case (address) inside
      [8'h00:8'h09]: return register_model[address[3:0]];
      8'h10:         return 24'(LANES);
      8'h11:         return {16'd0, pss_sample_cycles};
      8'h12:         return {8'd0, pbch_fold_cycles};
      8'h13:         return {21'd0, pbch_running, sss_running, pss_running};
      default:       return 24'd0;
    endcase
  endfunction

  // The value is taken when the READ is queued, so use it only with a link
  // whose state does not change before the READ is parsed.
  task automatic read_register(bit [7:0] address);
    re_queue.push_back(beat_command(4'd5, address));
    expect_reg_value(address, read_model(address));
  endtask

  task automatic check_cfg_outputs();
    if ((cfg_nco_freq != register_model[0][15:0]) || (cfg_pss_halfframes != register_model[1][7:0])
        || (cfg_pss_shift != register_model[2][4:0]) || (cfg_sss_nid2 != register_model[3][1:0])
        || (cfg_sss_frames != register_model[4][7:0]) || (cfg_sss_shift != register_model[5][3:0])
        || (cfg_cell_id != register_model[6][8:0]) || (cfg_pbch_ports != register_model[7][1:0])
        || (cfg_llr_shift != register_model[8][3:0]) || (cfg_stream_shift != register_model[9][2:0])) begin
      fail("cfg outputs differ from the register model");
    end
  endtask

  // Waiting
  task automatic wait_link_drained();
    int guard = 0;
    while ((re_queue.size() > 0) || re_valid) begin
      @(negedge clk);
      guard++;
      if (guard > 100000) begin
        fail("RE link never drained");
        return;
      end
    end
    repeat (30) @(negedge clk);
  endtask

  task automatic wait_quiet();
    int guard = 0;
    wait_link_drained();
    while (expected.size() > 0) begin
      @(negedge clk);
      guard++;
      if (guard > 50000) begin
        fail($sformatf("%0d expected packets never came, next%s", expected.size(), show(expected[0])));
        expected.delete();
        return;
      end
    end
    repeat (40) @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Waits for a running flag of a stand-in: 1 PSS, 2 SSS, 3 PBCH
  task automatic wait_running(int unit, bit value);
    int guard = 0;
    logic flag;
    forever begin
      case (unit)
        1:       flag = pss_running;
        2:       flag = sss_running;
        default: flag = pbch_running;
      endcase
      if (flag === value) begin
        break;
      end
      @(negedge clk);
      guard++;
      if (guard > 10000) begin
        fail("timeout waiting for a unit");
        break;
      end
    end
  endtask

  task automatic wait_reset(bit value);
    while (rst_n !== value) begin
      @(negedge clk);
    end
  endtask

  // Holds st_ready low and parks a REG_VALUE packet in the output register,
  // so that every later event waits as a pending flag.
  task automatic stall_with_blocker();
    ready_mode = READY_HELD;
    wait_cycles(2);
    read_register(8'h10);
    wait_link_drained();
    if (!st_valid) begin
      fail("blocker packet not parked");
    end
  endtask

  // Unit control
  task automatic start_unit(int opcode);
    re_queue.push_back(beat_command(4'(opcode)));
    wait_link_drained();
  endtask

  function automatic bit [12*28-1:0] random_candidates();
    bit [12*28-1:0] candidates;
    for (int root = 0; root < 3; root++) begin
      int kept;
      kept = $urandom_range(0, 4);
      for (int rank = 0; rank < 4; rank++) begin
        bit [27:0] entry;
        entry = 28'd0;
        if (rank < kept) begin
          entry[27:15] = 13'($urandom_range(0, 4799));
          entry[14:11] = 4'($urandom);
          entry[10:1]  = 10'($urandom);
          entry[0]     = 1'b1;
        end
        candidates[28*(4*root + rank) +: 28] = entry;
      end
    end
    return candidates;
  endfunction

  task automatic finish_pss(bit [12*28-1:0] candidates);
    @(negedge clk);
    u_pss.finish_candidates = candidates;
    u_pss.finish_request = 1;
    @(negedge clk);
  endtask

  task automatic finish_sss(bit [31:0] result);
    @(negedge clk);
    u_sss.finish_result = result;
    u_sss.finish_request = 1;
    @(negedge clk);
  endtask

  task automatic pbch_error(int code, bit [9:0] frame);
    @(negedge clk);
    u_pbch.error_request_code  = 3'(code);
    u_pbch.error_request_frame = frame;
    u_pbch.error_request = 1;
    @(negedge clk);
  endtask

  task automatic pbch_announcement(bit [11:0] value);
    @(negedge clk);
    u_pbch.announce_value = value;
    u_pbch.announce_request = 1;
    @(negedge clk);
  endtask

  // Core reset with mid-cycle assertion. The port flops must be low from the
  // second edge after the fall, and the READ queued here is offered in the
  // first cycle after the logic reset ends.
  task automatic core_reset(bit check_ports = 1);
    @(posedge clk);
    #3;
    core_rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #1;
    if (check_ports && (st_valid || re_ready)) begin
      fail("st_valid or re_ready still high after the second edge of reset");
    end
    if (check_ports && !rst_n) begin
      fail("logic reset reached before the port flops were low");
    end
    re_flush = 1;
    for (int i = 0; i < 6; i++) begin
      @(posedge clk);
      #1;
      if (st_valid || re_ready) begin
        fail("st_valid or re_ready high during reset");
      end
    end
    expected.delete();
    u_sss.received.delete();
    u_pbch.received.delete();
    sss_expected.delete();
    pbch_expected.delete();
    sss_on  = 0;
    pbch_on = 0;
    reset_register_model();
    expect_reset_done();
    @(negedge clk);
    core_rst_n = 1'b1;
  endtask

  // Tests
  task automatic test_first_reset();
    begin_test("reset_done");
    random_ready_mode();
    reset_register_model();
    expect_reset_done();
    wait_cycles(8);
    core_rst_n = 1'b1;
    wait_reset(1'b1);

    // Control outputs are known from the first cycle after reset. beat_data
    // has no reset, because beat_valid qualifies it.
    if ($isunknown({re_ready, st_valid, st_data, pss_start, pss_abort, sss_start, sss_abort,
                    pbch_start, pbch_abort, pbch_announce_ready, sss_beat_valid, pbch_beat_valid,
                    beat_header, beat_index, cfg_nco_freq, cfg_pss_halfframes, cfg_pss_shift,
                    cfg_sss_nid2, cfg_sss_frames, cfg_sss_shift, cfg_cell_id, cfg_pbch_ports,
                    cfg_llr_shift, cfg_stream_shift})) begin
      fail("control output unknown after reset");
    end
    wait_quiet();
    check_cfg_outputs();
    end_test();
  endtask

  task automatic test_registers();
    bit [7:0]  address;
    bit [23:0] value;
    bit [7:0]  plain_addresses [] = '{8'h0a, 8'h0f, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h80, 8'hff};
    bit [31:0] boundaries [] = '{
      {8'h01, 24'd0}, {8'h01, 24'd1}, {8'h01, 24'd255}, {8'h01, 24'h000100}, {8'h01, 24'hffff07},
      {8'h02, 24'd24}, {8'h02, 24'd25}, {8'h02, 24'd31}, {8'h02, 24'd0},
      {8'h03, 24'd2}, {8'h03, 24'd3}, {8'h03, 24'd0},
      {8'h04, 24'd0}, {8'h04, 24'd1}, {8'h04, 24'd128}, {8'h04, 24'd129}, {8'h04, 24'd255},
      {8'h06, 24'd503}, {8'h06, 24'd504}, {8'h06, 24'd511}, {8'h06, 24'h000200},
      {8'h09, 24'd4}, {8'h09, 24'd5}, {8'h09, 24'd7}, {8'h09, 24'd0},
      {8'h00, 24'h12fedc}, {8'h05, 24'd15}, {8'h07, 24'd3}, {8'h08, 24'd9}};

    begin_test("registers");
    pss_sample_cycles = 8'd48;
    pbch_fold_cycles  = 16'd9876;

    // Boundaries and refusals
    foreach (boundaries[i]) begin
      random_ready_mode();
      address = boundaries[i][31:24];
      value   = boundaries[i][23:0];
      write_register(address, value);
      read_register(address);
      wait_quiet();
      check_cfg_outputs();
    end

    // Random values
    for (int i = 0; i < 40; i++) begin
      random_ready_mode();
      address = 8'($urandom_range(0, 9));
      value   = 24'($urandom);
      write_register(address, value);
      read_register(address);
      wait_quiet();
      check_cfg_outputs();
    end

    // Read-only and unknown addresses
    foreach (plain_addresses[i]) begin
      random_ready_mode();
      write_register(plain_addresses[i], 24'($urandom));
      read_register(plain_addresses[i]);
      wait_quiet();
    end
    check_cfg_outputs();
    end_test();
  endtask

  task automatic test_bad_kinds();
    begin_test("bad_kinds");
    for (int kind = 5; kind < 16; kind++) begin
      random_ready_mode();
      re_queue.push_back({4'(kind), 36'($urandom)});
      expect_error(BAD_KIND);
      wait_quiet();
    end
    for (int opcode = 0; opcode < 16; opcode++) begin
      if ((opcode >= 1) && (opcode <= 5)) begin
        continue;
      end
      random_ready_mode();
      re_queue.push_back(beat_command(4'(opcode)));
      expect_error(BAD_KIND);
      wait_quiet();
    end

    // Idle beats give nothing
    for (int i = 0; i < 20; i++) begin
      re_queue.push_back({4'd0, 36'($urandom)});
    end
    wait_quiet();
    end_test();
  endtask

  task automatic test_merge();
    begin_test("merge");

    // Repeats of an ERROR that waits on the port
    ready_mode = READY_HELD;
    wait_cycles(2);
    expect_error(BAD_KIND);
    re_queue.push_back({4'd7, 36'd0});
    wait_link_drained();
    if (!st_valid) begin
      fail("BAD_KIND header not parked");
    end
    re_queue.push_back({4'd12, 36'd0});
    re_queue.push_back(beat_command(4'd9));
    write_register(8'h03, 24'd3);
    re_queue.push_back(beat_config(8'h06, 24'h3ff));
    wait_link_drained();
    ready_mode = READY_DROPS;
    wait_quiet();

    // A repeat in the cycle the first header loads
    ready_mode = READY_HELD;
    re_gap_percent = 0;
    wait_cycles(2);
    expect_error(BAD_KIND);
    expect_error(RE_COUNT);
    re_queue.push_back({4'd7, 36'd0});
    re_queue.push_back({4'd12, 36'd0});
    re_queue.push_back(beat_re(24'd1));
    re_queue.push_back(beat_command(4'd9));
    re_queue.push_back(beat_re(24'd2));
    wait_link_drained();
    ready_mode = READY_DROPS;
    wait_quiet();
    re_gap_percent = 30;

    // OVERRUN on the port keeps its frame
    ready_mode = READY_HELD;
    wait_cycles(2);
    expect_error(OVERRUN, 10'd40);
    expect_error(CUT, 10'd50);
    pbch_error(OVERRUN, 10'd40);
    pbch_error(OVERRUN, 10'd41);
    pbch_error(CUT, 10'd50);
    pbch_error(OVERRUN, 10'd42);
    pbch_error(CUT, 10'd51);
    wait_cycles(20);
    ready_mode = READY_RANDOM;
    wait_quiet();

    // ABORTED on the port, then another unit aborted
    start_unit(1);
    wait_running(1, 1'b1);
    ready_mode = READY_HELD;
    wait_cycles(2);
    expect_error(ABORTED, 10'd1);
    expect_error(ABORTED, 10'd2);
    re_queue.push_back(beat_command(4'd4));
    wait_link_drained();
    start_unit(2);
    wait_running(2, 1'b1);
    re_queue.push_back(beat_command(4'd4));
    wait_link_drained();
    start_unit(1);
    wait_running(1, 1'b1);
    re_queue.push_back(beat_command(4'd4));
    wait_link_drained();
    ready_mode = READY_DROPS;
    wait_quiet();
    end_test();
  endtask

  task automatic test_pss();
    bit [12*28-1:0] candidates;
    int             starts;

    begin_test("pss");
    random_ready_mode();
    write_register(8'h00, 24'h00abcd);
    write_register(8'h01, 24'd7);
    write_register(8'h02, 24'd3);
    start_unit(1);
    wait_running(1, 1'b1);
    if ((u_pss.copy_nco_freq != 16'habcd) || (u_pss.copy_half_frames != 8'd7) || (u_pss.copy_shift != 5'd3)) begin
      fail("PSS search did not start with the configuration of its START");
    end

    // Config during the search and a second START
    write_register(8'h01, 24'd9);
    re_queue.push_back(beat_command(4'd1));
    expect_error(BUSY);
    read_register(8'h13);
    wait_quiet();
    if (u_pss.copy_half_frames != 8'd7) begin
      fail("config beat reached a running search");
    end

    candidates = random_candidates();
    expect_pss_result(candidates);
    finish_pss(candidates);
    wait_quiet();

    // A START waits on the link while the result packet still waits
    starts = u_pss.starts;
    start_unit(1);
    wait_running(1, 1'b1);
    if (u_pss.copy_half_frames != 8'd9) begin
      fail("new START did not take the new configuration");
    end
    stall_with_blocker();
    candidates = random_candidates();
    expect_pss_result(candidates);
    finish_pss(candidates);
    re_queue.push_back(beat_command(4'd1));
    re_queue.push_back(beat_command(4'd5, 8'h13));
    expect_reg_value(8'h13, 24'd1);
    for (int i = 0; i < 4; i++) begin
      re_queue.push_back({4'd0, 36'd0});
    end
    wait_cycles(300);
    if (!re_valid || (u_pss.starts != starts + 1)) begin
      fail("START taken while the PSS result still waited");
    end
    random_ready_mode();
    wait_quiet();
    if ((u_pss.starts != starts + 2) || !pss_running) begin
      fail("held START did not start the search after its result left");
    end
    re_queue.push_back(beat_command(4'd4));
    expect_error(ABORTED, 10'd1);
    wait_quiet();
    end_test();
  endtask

  task automatic test_sss();
    bit [31:0] result;

    begin_test("sss");
    random_ready_mode();
    write_register(8'h03, 24'd2);
    write_register(8'h04, 24'd100);
    start_unit(2);
    wait_running(2, 1'b1);
    write_register(8'h03, 24'd1);
    re_queue.push_back(beat_command(4'd2));
    expect_error(BUSY);
    wait_quiet();
    if ((u_sss.copy_nid2 != 2'd2) || (u_sss.copy_frames != 8'd100)) begin
      fail("SSS detection did not start with the configuration of its START");
    end

    result = {8'd167, 1'b1, 3'd4, 4'd0, 16'hbeef};
    expect_sss_result(result, 2'd2);
    finish_sss(result);
    wait_quiet();

    for (int i = 0; i < 4; i++) begin
      random_ready_mode();
      write_register(8'h03, 24'(i % 3));
      start_unit(2);
      wait_running(2, 1'b1);
      result = $urandom;
      result[31:24] = 8'($urandom_range(0, 167));
      expect_sss_result(result, 2'(i % 3));
      finish_sss(result);
      wait_quiet();
    end
    end_test();
  endtask

  task automatic test_pbch();
    begin_test("pbch");
    random_ready_mode();
    write_register(8'h06, 24'd301);
    write_register(8'h07, 24'd2);
    write_register(8'h09, 24'd4);
    start_unit(3);
    wait_running(3, 1'b1);
    if ((u_pbch.copy_cell_id != 9'd301) || (u_pbch.copy_ports_mode != 2'd2) || (u_pbch.copy_stream_shift != 3'd4)) begin
      fail("PBCH combining did not start with the configuration of its START");
    end
    re_queue.push_back(beat_command(4'd3));
    expect_error(BUSY);
    wait_quiet();

    // Announcements
    for (int i = 0; i < 4; i++) begin
      bit [11:0] value;
      random_ready_mode();
      value = 12'($urandom);
      expect_pbch_stream(value);
      pbch_announcement(value);
      wait_quiet();
    end
    if (u_pbch.announcements != 4) begin
      fail("announce_ready count");
    end

    // Overrun and cut
    random_ready_mode();
    expect_error(OVERRUN, 10'h155);
    pbch_error(OVERRUN, 10'h155);
    wait_quiet();
    expect_error(CUT, 10'h2aa);
    pbch_error(CUT, 10'h2aa);
    wait_quiet();

    // Repeats merge and keep the first frame
    stall_with_blocker();
    pbch_error(OVERRUN, 10'd11);
    pbch_error(CUT, 10'd21);
    pbch_error(OVERRUN, 10'd12);
    pbch_error(CUT, 10'd22);
    pbch_error(OVERRUN, 10'd13);
    expect_error(OVERRUN, 10'd11);
    expect_error(CUT, 10'd21);
    random_ready_mode();
    wait_quiet();
    end_test();
  endtask

  task automatic test_abort();
    int pss_aborts;
    int sss_aborts;
    int pbch_aborts;

    begin_test("abort");
    random_ready_mode();

    // All three running, the PBCH combiner from the previous test
    pss_aborts  = u_pss.aborts;
    sss_aborts  = u_sss.aborts;
    pbch_aborts = u_pbch.aborts;
    start_unit(1);
    start_unit(2);
    wait_running(2, 1'b1);
    wait_running(1, 1'b1);
    re_queue.push_back(beat_command(4'd4));
    expect_error(ABORTED, 10'd7);
    wait_quiet();
    if ((u_pss.aborts != pss_aborts + 1) || (u_sss.aborts != sss_aborts + 1) || (u_pbch.aborts != pbch_aborts + 1)) begin
      fail("abort pulses");
    end
    pbch_on = 0;

    // Nothing running gives no packet
    re_queue.push_back(beat_command(4'd4));
    wait_quiet();

    // A second ABORT and a START while the first abort is still ending,
    // and a done from the stopping search
    u_pss.abort_delay = 200;
    re_gap_percent = 0;
    start_unit(1);
    wait_running(1, 1'b1);
    pss_aborts = u_pss.aborts;
    expect_error(ABORTED, 10'd1);
    expect_error(BUSY);
    re_queue.push_back(beat_command(4'd4));
    re_queue.push_back(beat_command(4'd4));
    re_queue.push_back(beat_command(4'd1));
    wait_link_drained();
    finish_pss(random_candidates());
    wait_quiet();
    if (u_pss.aborts != pss_aborts + 1) begin
      fail("second ABORT reached a stopping search");
    end
    u_pss.abort_delay = 3;
    re_gap_percent = 30;

    // SSS alone
    start_unit(2);
    wait_running(2, 1'b1);
    re_queue.push_back(beat_command(4'd4));
    expect_error(ABORTED, 10'd2);
    wait_quiet();

    // Merged ABORTED detail
    stall_with_blocker();
    start_unit(1);
    wait_running(1, 1'b1);
    re_queue.push_back(beat_command(4'd4));
    wait_link_drained();
    start_unit(3);
    wait_running(3, 1'b1);
    re_queue.push_back(beat_command(4'd4));
    wait_link_drained();
    expect_error(ABORTED, 10'd5);
    random_ready_mode();
    wait_quiet();
    end_test();
  endtask

  task automatic test_sample_gap();
    int        pss_aborts;
    bit [31:0] result;

    begin_test("sample_gap");
    random_ready_mode();

    // Sample-side reset while idle gives nothing
    rf_in_reset = 1'b1;
    wait_cycles(20);
    rf_in_reset = 1'b0;
    wait_quiet();

    // During a search, with the SSS detector running on
    start_unit(1);
    start_unit(2);
    wait_running(1, 1'b1);
    wait_running(2, 1'b1);
    pss_aborts = u_pss.aborts;
    expect_error(SAMPLE_GAP);
    rf_in_reset = 1'b1;
    wait_cycles(60);
    rf_in_reset = 1'b0;
    wait_quiet();
    if (u_pss.aborts != pss_aborts + 1) begin
      fail($sformatf("%0d pss_abort pulses for one sample gap", u_pss.aborts - pss_aborts));
    end
    finish_pss(random_candidates());
    result = {8'd5, 24'h123456};
    expect_sss_result(result, 2'(register_model[3]));
    finish_sss(result);
    wait_quiet();

    // START_PSS while the sample side is still in reset
    rf_in_reset = 1'b1;
    pss_aborts = u_pss.aborts;
    re_queue.push_back(beat_command(4'd1));
    expect_error(SAMPLE_GAP);
    wait_quiet();
    rf_in_reset = 1'b0;
    if (u_pss.aborts != pss_aborts + 1) begin
      fail("START_PSS during a sample-side reset was not stopped once");
    end
    wait_quiet();
    end_test();
  endtask

  task automatic test_routing();
    begin_test("routing");
    random_ready_mode();
    u_sss.ready_percent  = 40;
    u_pbch.ready_percent = 70;

    // No unit running
    for (int symbol_type = 0; symbol_type < 8; symbol_type++) begin
      send_symbol(3'(symbol_type));
    end
    wait_quiet();
    check_unit_beats();

    // A header right behind START_SSS
    re_gap_percent = 0;
    re_queue.push_back(beat_command(4'd2));
    sss_on = 1;
    send_symbol(3'd2, 72, 10);
    wait_quiet();
    re_gap_percent = 30;
    for (int i = 0; i < 24; i++) begin
      send_symbol(3'($urandom_range(0, 7)), 72, 5);
    end
    wait_quiet();
    check_unit_beats();

    // Both running
    start_unit(3);
    pbch_on = 1;
    for (int i = 0; i < 24; i++) begin
      send_symbol(3'($urandom_range(0, 7)), 72, 5);
    end
    wait_quiet();
    check_unit_beats();

    // PBCH alone
    re_queue.push_back(beat_command(4'd4));
    expect_error(ABORTED, 10'd6);
    wait_quiet();
    wait_running(3, 1'b0);
    wait_running(2, 1'b0);
    sss_on = 0;
    start_unit(3);
    for (int i = 0; i < 16; i++) begin
      send_symbol(3'($urandom_range(0, 7)), 72, 5);
    end
    wait_quiet();
    check_unit_beats();

    // The SSS detector finishes inside a symbol, and the rest is dropped
    start_unit(2);
    wait_running(2, 1'b1);
    u_sss.ready_percent = 100;
    re_gap_percent = 0;
    re_queue.push_back(beat_symbol_header(3'd1));
    for (int i = 0; i < 72; i++) begin
      re_queue.push_back(beat_re(24'(i)));
    end
    while (u_sss.received.size() < 10) begin
      @(negedge clk);
    end
    u_sss.ready_percent = 0;
    expect_sss_result(32'h01000000, 2'(register_model[3]));
    finish_sss(32'h01000000);
    wait_quiet();
    if ((u_sss.received.size() < 10) || (u_sss.received.size() >= 73)) begin
      fail("finished unit kept taking beats");
    end
    for (int i = 1; i < u_sss.received.size(); i++) begin
      if (u_sss.received[i] != {1'b0, 12'd0, 24'(i - 1), 7'(i - 1)}) begin
        fail("beats of the cut symbol out of order");
      end
    end
    u_sss.received.delete();
    u_sss.ready_percent = 100;
    re_gap_percent = 30;
    check_unit_beats();
    end_test();
  endtask

  task automatic test_re_count();
    begin_test("re_count");
    random_ready_mode();
    u_sss.ready_percent  = 60;
    u_pbch.ready_percent = 60;
    start_unit(2);
    wait_running(2, 1'b1);
    sss_on  = 1;
    pbch_on = 1;

    // A header cuts the symbol
    send_symbol(3'd2, 30);
    send_symbol(3'd1);
    expect_error(RE_COUNT);
    wait_quiet();
    check_unit_beats();

    // An RE with no header, and a 73rd RE
    re_queue.push_back(beat_re(24'h111111));
    expect_error(RE_COUNT);
    wait_quiet();
    send_symbol(3'd3, 73);
    expect_error(RE_COUNT);
    wait_quiet();
    check_unit_beats();

    // Idle beats inside a symbol are no break
    send_symbol(3'd2, 72, 30);
    send_symbol(3'd3, 72, 30);
    wait_quiet();
    check_unit_beats();

    // A config beat cuts the symbol and is still written, and the REs
    // after it are out of place
    stall_with_blocker();
    send_symbol(3'd1, 10);
    write_register(8'h05, 24'd11);
    for (int i = 0; i < 62; i++) begin
      re_queue.push_back(beat_re(24'($urandom)));
    end
    wait_link_drained();
    expect_error(RE_COUNT);
    random_ready_mode();
    wait_quiet();
    read_register(8'h05);
    wait_quiet();
    check_unit_beats();

    // A READ and an unknown kind cut symbols
    send_symbol(3'd3, 5);
    expect_error(RE_COUNT);
    read_register(8'h06);
    wait_quiet();
    send_symbol(3'd2, 5);
    re_queue.push_back({4'd9, 36'd0});
    expect_error(BAD_KIND);
    expect_error(RE_COUNT);
    wait_quiet();
    send_symbol(3'd2);
    wait_quiet();
    check_unit_beats();
    end_test();
  endtask

  task automatic test_priority();
    bit [12*28-1:0] candidates;
    bit [31:0]      result;

    begin_test("priority");
    ready_mode = READY_HELD;
    core_reset();
    wait_cycles(8);
    if (!st_valid || (st_data != header(1, 0, 24'(LANES)))) begin
      fail("RESET_DONE not parked first after reset");
    end
    re_gap_percent = 0;

    // Every source but SAMPLE_GAP at once
    write_register(8'h03, 24'd1);
    start_unit(1);
    start_unit(2);
    start_unit(3);
    wait_running(3, 1'b1);
    candidates = random_candidates();
    result = {8'd77, 24'h00abcd};
    finish_pss(candidates);
    finish_sss(result);
    pbch_announcement(12'h9a5);
    read_register(8'h06);
    re_queue.push_back({4'd12, 36'd0});
    write_register(8'h01, 24'd0);
    re_queue.push_back(beat_command(4'd3));
    re_queue.push_back(beat_re(24'd5));
    re_queue.push_back(beat_command(4'd4));
    wait_link_drained();
    pbch_error(OVERRUN, 10'd300);
    pbch_error(CUT, 10'd301);
    wait_cycles(20);

    // Rebuild the expected list in the order of priority
    expected.delete();
    expect_reset_done();
    expect_error(BAD_KIND);
    expect_error(BAD_CONFIG);
    expect_error(BUSY);
    expect_error(OVERRUN, 10'd300);
    expect_error(CUT, 10'd301);
    expect_error(RE_COUNT);
    expect_error(ABORTED, 10'd4);
    expect_reg_value(8'h06, 24'd0);
    expect_pss_result(candidates);
    expect_sss_result(result, 2'd1);
    expect_pbch_stream(12'h9a5);
    ready_mode = READY_DROPS;
    wait_quiet();

    // SAMPLE_GAP among other errors
    stall_with_blocker();
    start_unit(1);
    wait_running(1, 1'b1);
    re_queue.push_back(beat_re(24'd5));
    re_queue.push_back(beat_command(4'd1));
    wait_link_drained();
    rf_in_reset = 1'b1;
    wait_cycles(10);
    rf_in_reset = 1'b0;
    expect_error(BUSY);
    expect_error(SAMPLE_GAP);
    expect_error(RE_COUNT);
    ready_mode = READY_STALLS;
    wait_quiet();

    // A parked PBCH_STREAM header is answered only once it is taken
    ready_mode = READY_HELD;
    start_unit(3);
    wait_running(3, 1'b1);
    expect_pbch_stream(12'h3c3);
    pbch_announcement(12'h3c3);
    wait_cycles(10);
    if (!st_valid || (st_data != header(4, 0, 24'h3c3))) begin
      fail("PBCH_STREAM header not parked");
    end
    re_queue.push_back(beat_command(4'd5, 8'h07));
    re_queue.push_back({4'd15, 36'd0});
    wait_link_drained();
    expect_error(BAD_KIND);
    expect_reg_value(8'h07, register_model[7]);
    ready_mode = READY_DROPS;
    wait_quiet();
    end_test();
  endtask

  task automatic test_read_order();
    begin_test("read_order");
    stall_with_blocker();
    read_register(8'h01);
    write_register(8'h01, 24'd77);
    read_register(8'h01);
    read_register(8'h13);
    read_register(8'h12);

    // The second READ waits on the link until the first REG_VALUE leaves
    wait_cycles(300);
    if (!re_valid) begin
      fail("READ taken while a REG_VALUE still waited");
    end
    random_ready_mode();
    wait_quiet();
    end_test();
  endtask

  task automatic test_reset_mid_packet();
    bit [12*28-1:0] candidates;

    begin_test("reset_mid_packet");
    ready_mode = READY_RANDOM;
    u_sss.ready_percent = 50;

    // A PSS_RESULT goes out while a symbol is in flight
    start_unit(1);
    start_unit(2);
    wait_running(1, 1'b1);
    wait_running(2, 1'b1);
    sss_on = 1;
    candidates = random_candidates();
    expect_pss_result(candidates);
    send_symbol(3'd2);
    finish_pss(candidates);
    while (received_packet.size() < 4) begin
      @(negedge clk);
    end
    core_reset();

    // A READ waits on the link from inside the reset, st_ready is high in
    // the first cycle after it, and the logic starts clean.
    ready_mode = READY_ALWAYS;
    wait_reset(1'b0);
    read_register(8'h01);
    wait_reset(1'b1);
    if (!re_valid) begin
      fail("READ not offered in the first cycle after reset");
    end
    wait_quiet();
    check_unit_beats();
    check_cfg_outputs();

    // The parser starts with no open symbol
    start_unit(2);
    wait_running(2, 1'b1);
    sss_on = 1;
    ready_mode = READY_STALLS;
    send_symbol(3'd1);
    send_symbol(3'd2);
    wait_quiet();
    check_unit_beats();

    // Reset again with the status link stalled
    ready_mode = READY_HELD;
    stall_with_blocker();
    core_reset();
    ready_mode = READY_DROPS;
    wait_quiet();
    end_test();
  endtask

  initial begin
    reset_register_model();
    test_first_reset();
    test_registers();
    test_bad_kinds();
    test_merge();
    test_pss();
    test_sss();
    test_pbch();
    test_abort();
    test_sample_gap();
    test_routing();
    test_re_count();
    test_priority();
    test_read_order();
    test_reset_mid_packet();
    $display("%0d status packets checked", packets_checked);
    $display("pkt_ctrl: %0d passed, %0d failed", tests_passed, tests_failed);
    if (failures != 0) begin
      $fatal(1, "%0d checks failed", failures);
    end
    $finish;
  end

endmodule
