// SSS detector against the model: results, bank sums, abort and RE stalls
`timescale 1ns/1ps

module tb_sss;

  localparam int MAX_OPS = 4096;
  localparam int MAX_ROWS = 4096;
  localparam int DONE_TIMEOUT = 400000;
  localparam int MAX_RE_STALL = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        abort = 1'b0;
  logic [1:0]  nid2 = 2'd0;
  logic [7:0]  frames = 8'd1;
  logic [3:0]  shift = 4'd0;
  logic        beat_valid = 1'b0;
  logic        beat_ready;
  logic        beat_header = 1'b0;
  logic [35:0] beat_data = 36'd0;
  logic [6:0]  beat_index = 7'd0;
  logic        running;
  logic        done;
  logic [31:0] result;

  logic [63:0] ops [MAX_OPS];
  logic [63:0] sums [MAX_ROWS];
  string       vector_dir;

  logic        taken;
  int          done_count;
  int          errors;
  int          stall_run;
  int          longest_stall;
  int          busy_cycles;

  always #4.069 clk = ~clk;

  cse_sss u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .start       (start),
    .abort       (abort),
    .nid2        (nid2),
    .frames      (frames),
    .shift       (shift),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_header (beat_header),
    .beat_data   (beat_data),
    .beat_index  (beat_index),
    .running     (running),
    .done        (done),
    .result      (result)
  );

  // Port monitors
  always @(posedge clk) begin
    taken <= beat_valid && beat_ready;

    if (rst_n && $isunknown({beat_ready, running, done, result})) begin
      $error("unknown output after reset");
      errors <= errors + 1;
    end

    if (done) begin
      done_count <= done_count + 1;
      if (running) begin
        $error("running still high with done");
        errors <= errors + 1;
      end
    end

    if (running && beat_valid && !beat_ready && !beat_header) begin
      stall_run <= stall_run + 1;
      if (stall_run + 1 > longest_stall) begin
        longest_stall <= stall_run + 1;
      end
    end else begin
      stall_run <= 0;
    end
  end

  // Observation processing time, from the sequencer leaving idle to its return
  always @(posedge clk) begin
    if (u_dut.back_state != u_dut.BACK_IDLE) begin
      busy_cycles <= busy_cycles + 1;
    end else if (busy_cycles != 0) begin
      $display("FIGURE sss_observation_cycles %0d", busy_cycles);
      busy_cycles <= 0;
    end
  end

  task automatic check_sums(input int run);
    logic [63:0] word;
    int mismatches;
    mismatches = 0;
    for (int row = 0; row < 420; row++) begin
      word = u_dut.u_sss_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      if (word !== sums[420 * run + row]) begin
        if (mismatches < 5) begin
          $error("run %0d row %0d: sums %h, model %h", run, row, word, sums[420 * run + row]);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      errors += mismatches;
    end else begin
      $display("run %0d: all 1680 sums match the model", run);
    end
  endtask

  // Sums only, after an abort in the last cycle of the search
  task automatic expect_quiet(input logic [63:0] op);
    int done_before;
    done_before = done_count;
    repeat (4) @(negedge clk);
    if (done_count != done_before || running) begin
      $error("run %0d: done or running after the abort", op[47:40]);
      errors++;
    end else begin
      $display("run %0d: no done after the abort", op[47:40]);
    end
    check_sums(int'(op[47:40]));
  endtask

  task automatic expect_done(input logic [63:0] op);
    int waited;
    int done_before;
    done_before = done_count;
    waited = 0;
    while (done_count == done_before && waited < DONE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (done_count > done_before + 1) begin
      $error("run %0d: more than one done", op[47:40]);
      errors++;
    end
    if (done_count == done_before) begin
      $error("run %0d: no done after %0d cycles", op[47:40], waited);
      errors++;
    end else if (result !== op[31:0]) begin
      $error("run %0d: result %h, model %h", op[47:40], result, op[31:0]);
      errors++;
    end else begin
      $display("run %0d: group %0d h %0d f_index %0d metric %0d, as the model", op[47:40],
               result[31:24], result[23], result[22:20], result[15:0]);
    end
    check_sums(int'(op[47:40]));
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = ".";
    end
    $readmemh({vector_dir, "/ops.hex"}, ops);
    $readmemh({vector_dir, "/sums.hex"}, sums);
    done_count = 0;
    errors = 0;
    stall_run = 0;
    longest_stall = 0;
    busy_cycles = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // The first command comes in the first cycle after reset.
    for (int index = 0; index < MAX_OPS; index++) begin
      logic [63:0] op;
      op = ops[index];
      case (op[63:60])
        4'd1: begin
          nid2   = op[13:12];
          shift  = op[11:8];
          frames = op[7:0];
          start  = 1'b1;
          @(negedge clk);
          start = 1'b0;
          if (!running) begin
            $error("running did not rise after start");
            errors++;
          end
        end
        4'd2: begin
          if (op[51:44] != 8'd0) begin
            beat_valid = 1'b0;
            repeat (int'(op[51:44])) @(negedge clk);
          end
          beat_valid  = 1'b1;
          beat_header = op[43];
          beat_index  = op[42:36];
          beat_data   = op[35:0];
          @(negedge clk);
          while (!taken) begin
            @(negedge clk);
          end
          beat_valid = 1'b0;
        end
        4'd3: begin
          repeat (op[31:0]) @(negedge clk);
        end
        4'd4: begin
          if (op[9]) begin
            @(posedge clk);
            while (!(u_dut.upd_valid && u_dut.upd_ready && u_dut.upd_addr == op[8:0])) begin
              @(posedge clk);
            end
            @(negedge clk);
          end
          if (op[10]) begin
            while (!u_dut.finish) begin
              @(negedge clk);
            end
          end
          if (!running) begin
            $error("abort planned while not running");
            errors++;
          end
          abort = 1'b1;
          @(negedge clk);
          abort = 1'b0;
          if (running) begin
            $error("running still high after abort");
            errors++;
          end
        end
        4'd5: begin
          if (op[48]) begin
            expect_quiet(op);
          end else begin
            expect_done(op);
          end
        end
        default: begin
          break;
        end
      endcase
    end

    $display("FIGURE sss_longest_re_stall %0d", longest_stall);
    if (longest_stall > MAX_RE_STALL) begin
      $error("an RE waited %0d cycles", longest_stall);
      errors++;
    end
    if (errors != 0) begin
      $error("FAIL: %0d errors", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
