// PBCH combiner against the model, beat by beat
module tb_pbch;

  localparam int MAX_OPS     = 32768;
  localparam int MAX_STREAMS = 32;
  localparam int MAX_ERRORS  = 16;
  localparam int BEATS       = 240;
  localparam int TIMEOUT     = 200000;

  localparam logic [7:0] OP_END          = 8'd0;
  localparam logic [7:0] OP_START        = 8'd1;
  localparam logic [7:0] OP_SYMBOL       = 8'd2;
  localparam logic [7:0] OP_ABORT        = 8'd3;
  localparam logic [7:0] OP_WAIT_IDLE    = 8'd4;
  localparam logic [7:0] OP_READY        = 8'd5;
  localparam logic [7:0] OP_HOLD_AT      = 8'd6;
  localparam logic [7:0] OP_RELEASE      = 8'd7;
  localparam logic [7:0] OP_WAIT_HELD    = 8'd8;
  localparam logic [7:0] OP_WAIT_OUTPUTS = 8'd9;
  localparam logic [7:0] OP_CHECK_FOLD   = 8'd10;
  localparam logic [7:0] OP_WAIT_CYCLES  = 8'd11;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        port_rst_n = 1'b0;
  logic        start = 1'b0;
  logic        abort = 1'b0;
  logic [8:0]  cell_id = 9'd0;
  logic [1:0]  ports_mode = 2'd0;
  logic [3:0]  llr_shift = 4'd0;
  logic [2:0]  stream_shift = 3'd0;
  logic        beat_valid = 1'b0;
  logic        beat_ready;
  logic        beat_header = 1'b0;
  logic [35:0] beat_data = 36'd0;
  logic [6:0]  beat_index = 7'd0;
  logic        running;
  logic        announce_valid;
  logic [11:0] announce;
  logic        announce_ready = 1'b0;
  logic        error_valid;
  logic [2:0]  error_code;
  logic [9:0]  error_frame;
  logic [15:0] fold_cycles;
  logic        sb_valid;
  logic [63:0] sb_data;
  logic        sb_ready = 1'b0;

  always #4 clk = ~clk;

  cse_pbch u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .test_enable    (1'b0),
    .start          (start),
    .abort          (abort),
    .cell_id        (cell_id),
    .ports_mode     (ports_mode),
    .llr_shift      (llr_shift),
    .stream_shift   (stream_shift),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_header    (beat_header),
    .beat_data      (beat_data),
    .beat_index     (beat_index),
    .running        (running),
    .announce_valid (announce_valid),
    .announce       (announce),
    .announce_ready (announce_ready),
    .error_valid    (error_valid),
    .error_code     (error_code),
    .error_frame    (error_frame),
    .fold_cycles    (fold_cycles),
    .sb_valid       (sb_valid),
    .sb_data        (sb_data),
    .sb_ready       (sb_ready)
  );

  logic [63:0] ops [MAX_OPS];
  logic [63:0] streams [MAX_STREAMS * (BEATS + 1)];
  logic [63:0] errors_expected [MAX_ERRORS];

  int failures = 0;
  int announced = 0;
  int beats_taken = 0;
  int errors_seen = 0;
  int soft_percent = 100;
  int re_percent = 100;
  int hold_at = -1;
  bit held = 1'b0;
  int cycle = 0;

  function automatic int stream_base(input int stream);
    return stream * (BEATS + 1);
  endfunction

  // Announcements, taken a few cycles after they are raised, as the status link would
  initial begin
    forever begin
      @(negedge clk);
      announce_ready = 1'b0;
      if (rst_n && announce_valid && $urandom_range(3) == 0) begin
        if (announce !== streams[stream_base(announced)][11:0]) begin
          $error("announcement %0d: got %h, expected %h", announced, announce, streams[stream_base(announced)][11:0]);
          failures++;
        end
        announce_ready = 1'b1;
        @(posedge clk);
        announced++;
      end
    end
  end

  // Soft-bit ready, random or held low once beat hold_at of a stream is offered
  initial begin
    forever begin
      @(negedge clk);
      if (hold_at >= 0 && sb_valid && (beats_taken % BEATS) == hold_at) begin
        held = 1'b1;
      end
      sb_ready = !held && ($urandom_range(99) < soft_percent);
    end
  end

  // Soft-bit and error checks
  logic        last_refused = 1'b0;
  logic [63:0] last_data;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && last_refused && (!sb_valid || sb_data !== last_data)) begin
      $error("refused beat %0d changed before it was taken", beats_taken);
      failures++;
    end
    last_refused <= sb_valid && !sb_ready;
    last_data    <= sb_data;
    if (rst_n && sb_valid && sb_ready) begin
      int stream;
      int beat;
      logic [63:0] expected;
      stream = beats_taken / BEATS;
      beat = beats_taken % BEATS;
      if (stream >= announced) begin
        $error("beat %0d of stream %0d before its announcement", beat, stream);
        failures++;
      end
      expected = (beat >= int'(streams[stream_base(stream)][31:16])) ? 64'd0 : streams[stream_base(stream) + 1 + beat];
      if (sb_data !== expected) begin
        $error("stream %0d beat %0d: got %h, expected %h", stream, beat, sb_data, expected);
        failures++;
      end
      beats_taken <= beats_taken + 1;
    end
    if (rst_n && error_valid) begin
      if ({13'd0, error_code, 6'd0, error_frame} !== errors_expected[errors_seen][31:0]) begin
        $error("error %0d: got code %0d frame %0d, expected %h", errors_seen, error_code, error_frame,
               errors_expected[errors_seen][31:0]);
        failures++;
      end
      errors_seen <= errors_seen + 1;
    end
    if (cycle > TIMEOUT * 20) begin
      $fatal(1, "timeout");
    end
  end

  task automatic send_beat(input logic header, input logic [35:0] data, input logic [6:0] index);
    while ($urandom_range(99) >= re_percent) begin
      @(negedge clk);
    end
    beat_valid  = 1'b1;
    beat_header = header;
    beat_data   = data;
    beat_index  = index;
    @(posedge clk);
    while (!beat_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    beat_valid = 1'b0;
  endtask

  // Operations
  initial begin
    string directory;
    int position;
    int waited;
    logic [63:0] word;

    if (!$value$plusargs("cases=%s", directory)) begin
      $fatal(1, "no +cases=DIRECTORY given");
    end
    $readmemh({directory, "/ops.hex"}, ops);
    $readmemh({directory, "/streams.hex"}, streams);
    $readmemh({directory, "/errors.hex"}, errors_expected);

    repeat (3) @(negedge clk);
    port_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if ($isunknown({beat_ready, running, announce_valid, error_valid, fold_cycles, sb_valid})) begin
      $error("control outputs unknown after reset");
      failures++;
    end

    position = 0;
    forever begin
      word = ops[position];
      position++;
      case (word[63:56])
        OP_START: begin
          cell_id      = word[8:0];
          ports_mode   = word[10:9];
          llr_shift    = word[14:11];
          stream_shift = word[17:15];
          start = 1'b1;
          @(negedge clk);
          start = 1'b0;
        end
        OP_SYMBOL: begin
          send_beat(1'b1, word[35:0], 7'd0);
          for (int index = 0; index < ((word[47:40] == 8'd0) ? 72 : int'(word[47:40])); index++) begin
            send_beat(1'b0, {12'd0, ops[position][23:0]}, 7'(index));
            position++;
          end
        end
        OP_ABORT: begin
          abort = 1'b1;
          @(negedge clk);
          abort = 1'b0;
        end
        OP_WAIT_IDLE: begin
          waited = 0;
          while (running) begin
            @(negedge clk);
            waited++;
            if (waited > TIMEOUT) begin
              $fatal(1, "timeout waiting for running to fall");
            end
          end
        end
        OP_READY: begin
          soft_percent = int'(word[7:0]);
          re_percent   = int'(word[15:8]);
        end
        OP_HOLD_AT: begin
          hold_at = int'(word[7:0]);
          held = 1'b0;
        end
        OP_RELEASE: begin
          hold_at = -1;
          held = 1'b0;
        end
        OP_WAIT_HELD: begin
          waited = 0;
          while (!held) begin
            @(negedge clk);
            waited++;
            if (waited > TIMEOUT) begin
              $fatal(1, "timeout waiting for the held beat");
            end
          end
        end
        OP_WAIT_OUTPUTS, OP_END: begin
          waited = 0;
          while (beats_taken < int'(word[15:0]) * BEATS || errors_seen < int'(word[31:16])) begin
            @(negedge clk);
            waited++;
            if (waited > TIMEOUT) begin
              $fatal(1, "timeout waiting for %0d streams and %0d errors, have %0d beats and %0d errors",
                     word[15:0], word[31:16], beats_taken, errors_seen);
            end
          end
          if (word[63:56] == OP_END) begin
            repeat (50) @(negedge clk);
            if (beats_taken != int'(word[15:0]) * BEATS || errors_seen != int'(word[31:16]) || sb_valid || announce_valid) begin
              $error("extra outputs: %0d beats and %0d errors", beats_taken, errors_seen);
              failures++;
            end
            if (failures != 0) begin
              $fatal(1, "FAIL: %0d mismatches", failures);
            end
            $display("PASS: %0d streams, %0d errors, %0d cycles", word[15:0], word[31:16], cycle);
            $finish;
          end
        end
        OP_CHECK_FOLD: begin
          while (!beat_ready) begin
            @(negedge clk);
          end
          if (fold_cycles !== word[15:0]) begin
            $error("fold_cycles %0d, expected %0d", fold_cycles, word[15:0]);
            failures++;
          end
        end
        OP_WAIT_CYCLES: begin
          repeat (int'(word[15:0])) @(negedge clk);
        end
        default: begin
          $fatal(1, "unknown operation %h at %0d", word, position - 1);
        end
      endcase
    end
  end

endmodule
