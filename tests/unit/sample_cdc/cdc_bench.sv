// Sample crossing at one pair of clock periods, with resets of each side
module cdc_bench #(
  parameter real RF_PERIOD   = 32.552,
  parameter real CORE_PERIOD = 8.421
) (
  output logic done,
  output int   errors
);

  localparam int  MAX_SAMPLES = 4096;
  localparam real MAX_LATENCY = 3.0 * RF_PERIOD + 6.0 * CORE_PERIOD;

  // Clocks and resets as the top builds them
  logic rf_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rf_rst_raw = 1'b0;
  logic core_rst_raw = 1'b0;
  logic rf_port_rst_n;
  logic rf_rst_n;
  logic core_port_rst_n;
  logic rst_n;

  initial begin
    #(RF_PERIOD * 0.37);
    forever #(RF_PERIOD / 2.0) rf_clk = ~rf_clk;
  end

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  cse_reset_sync #(.ASYNC_ASSERT(1'b1)) u_rf_reset_sync (
    .clk         (rf_clk),
    .rst_n       (rf_rst_raw),
    .test_mode   (1'b0),
    .port_rst_n  (rf_port_rst_n),
    .logic_rst_n (rf_rst_n)
  );

  cse_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset_sync (
    .clk         (core_clk),
    .rst_n       (core_rst_raw),
    .test_mode   (1'b0),
    .port_rst_n  (core_port_rst_n),
    .logic_rst_n (rst_n)
  );

  // Unit under test
  logic [11:0] smp_i = 12'd0;
  logic [11:0] smp_q = 12'd0;
  logic        smp_valid = 1'b0;
  logic        enable = 1'b0;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        rf_in_reset;

  cse_sample_cdc u_dut (
    .rf_clk       (rf_clk),
    .rf_rst_n     (rf_rst_n),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_valid    (smp_valid),
    .clk          (core_clk),
    .rst_n        (rst_n),
    .enable       (enable),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .rf_in_reset  (rf_in_reset)
  );

  function automatic logic [11:0] check_word(input int number);
    return 12'(number * 29 + 3);
  endfunction

  // Sender
  // A sample carries its number number in I. The sender also performs the
  // release of the rf reset, so that a sample is set up for the first edge.
  int      sent = 0;
  realtime sent_at [MAX_SAMPLES];
  logic    must_arrive [MAX_SAMPLES];
  logic    sent_in_reset [MAX_SAMPLES];
  logic    arrived [MAX_SAMPLES];
  logic    strict = 1'b0;
  logic    sending = 1'b0;
  logic    release_request = 1'b0;
  logic    release_strict = 1'b0;
  int      gap_low = 16;
  int      gap_high = 16;
  int      countdown = 0;

  always @(negedge rf_clk) begin
    smp_valid = 1'b0;
    if (release_request) begin
      rf_rst_raw = 1'b1;
      release_request = 1'b0;
      strict = release_strict;
      smp_valid = 1'b1;
    end else if (sending && countdown == 0) begin
      smp_valid = 1'b1;
    end else if (countdown > 0) begin
      countdown--;
    end
    if (smp_valid) begin
      countdown = $urandom_range(gap_low, gap_high) - 1;
      smp_i = 12'(sent);
      smp_q = check_word(sent);
    end else begin
      smp_i = 12'hxxx;
      smp_q = 12'hxxx;
    end
  end

  always @(posedge rf_clk) begin
    if (smp_valid) begin
      sent_at[sent] = $realtime;
      must_arrive[sent] = strict;
      sent_in_reset[sent] = ~rf_rst_raw;
      arrived[sent] = 1'b0;
      sent++;
    end
  end

  // Receiver
  logic enable_at_edge = 1'b0;
  int   last_arrival = -1;

  always @(posedge core_clk) begin
    enable_at_edge <= enable;
  end

  always @(negedge core_clk) begin
    if (sample_valid) begin
      int number;
      number = int'(sample_i);
      if (!enable_at_edge) begin
        $error("sample %0d delivered while enable was 0", number);
        errors++;
      end
      if (number >= sent || number <= last_arrival) begin
        $error("sample %0d delivered out of order after %0d", number, last_arrival);
        errors++;
      end else begin
        if (sample_q !== check_word(number)) begin
          $error("sample %0d delivered with Q %h", number, sample_q);
          errors++;
        end
        if (sent_in_reset[number]) begin
          $error("sample %0d was sent in the rf reset and delivered", number);
          errors++;
        end
        if ($realtime - sent_at[number] > MAX_LATENCY) begin
          $error("sample %0d delivered %0.1f ns after it was sent", number, $realtime - sent_at[number]);
          errors++;
        end
        arrived[number] = 1'b1;
        last_arrival = number;
      end
    end
  end

  // Reset flags
  // A check compares the times of the last assertion and release, so that a
  // change in the same time step as the check is never taken for an old one.
  realtime rf_asserted_at = 0.0;
  realtime rf_released_at = -1.0;
  realtime core_live_since = 0.0;

  always @(negedge rf_rst_raw) begin
    rf_asserted_at = $realtime;
  end

  always @(posedge rf_rst_raw) begin
    rf_released_at = $realtime;
  end

  always @(posedge rst_n) begin
    core_live_since = $realtime;
  end

  always @(negedge core_clk) begin
    if (rst_n && $realtime - core_live_since > 4.0 * CORE_PERIOD) begin
      if (!rf_rst_raw && rf_asserted_at > rf_released_at && $realtime - rf_asserted_at > 4.0 * CORE_PERIOD && !rf_in_reset) begin
        $error("rf_in_reset is 0 in the rf reset at %0.1f ns", $realtime);
        errors++;
      end
      if (rf_rst_raw && rf_released_at > rf_asserted_at && $realtime - rf_released_at > 4.0 * RF_PERIOD + 4.0 * CORE_PERIOD && rf_in_reset) begin
        $error("rf_in_reset is 1 after the rf reset");
        errors++;
      end
    end
    if (!rst_n && sample_valid) begin
      $error("sample_valid in the core reset");
      errors++;
    end
  end

  // Scenario
  task automatic rf_cycles(input int count);
    repeat (count) @(negedge rf_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic release_rf(input logic core_running);
    release_strict = core_running;
    release_request = 1'b1;
    wait (!release_request);
  endtask

  // Samples sent up to MAX_LATENCY before a reset may be lost.
  task automatic stop_strict();
    strict = 1'b0;
    #(MAX_LATENCY);
  endtask

  task automatic rf_reset(input realtime width);
    stop_strict();
    rf_cycles($urandom_range(4, 20));
    #($urandom_range(0, 1000) * RF_PERIOD / 1000.0);
    rf_rst_raw = 1'b0;
    #(width);
    release_rf(1'b1);
  endtask

  task automatic core_reset(input int width);
    stop_strict();
    core_cycles($urandom_range(4, 60));
    core_rst_raw = 1'b0;
    core_cycles(width);
    core_rst_raw = 1'b1;
    rf_cycles(30);
    strict = 1'b1;
  endtask

  initial begin
    errors = 0;
    done = 1'b0;

    // Core first, then rf with a sample on its first edge
    core_cycles(10);
    core_rst_raw = 1'b1;
    core_cycles(10);
    enable = 1'b1;
    sending = 1'b1;
    rf_cycles(7);
    release_rf(1'b1);
    rf_cycles(16 * 300);

    // Fastest allowed input, then jittered
    gap_low = 8;
    gap_high = 8;
    rf_cycles(8 * 200);
    gap_high = 16;
    rf_cycles(12 * 200);

    // Enable toggling: samples read while it is 0 are dropped
    stop_strict();
    repeat (200) begin
      @(negedge core_clk);
      enable = 1'($urandom_range(0, 1));
      core_cycles($urandom_range(0, 40));
    end
    @(negedge core_clk);
    enable = 1'b1;
    rf_cycles(10);
    strict = 1'b1;
    rf_cycles(16 * 50);

    // rf reset alone, from under a cycle to many cycles
    rf_reset(1.0);
    rf_cycles(16 * 40);
    rf_reset(RF_PERIOD * 0.6);
    rf_cycles(16 * 40);
    for (int k = 0; k < 6; k++) begin
      rf_reset($urandom_range(1, 12) * RF_PERIOD + $urandom_range(0, 100) * 0.1);
      rf_cycles($urandom_range(0, 16 * 30));
    end

    // Core reset alone, from the minimum of four cycles up
    core_reset(4);
    rf_cycles(16 * 40);
    core_reset(5);
    rf_cycles(16 * 40);
    for (int k = 0; k < 6; k++) begin
      core_reset($urandom_range(4, 80));
      rf_cycles($urandom_range(0, 16 * 30));
    end

    // Both resets, overlapping in each order
    stop_strict();
    rf_rst_raw = 1'b0;
    core_cycles(7);
    core_rst_raw = 1'b0;
    core_cycles(6);
    core_rst_raw = 1'b1;
    core_cycles(20);
    release_rf(1'b1);
    rf_cycles(16 * 40);

    stop_strict();
    core_rst_raw = 1'b0;
    core_cycles(3);
    rf_rst_raw = 1'b0;
    rf_cycles(4);
    release_rf(1'b0);
    core_cycles(9);
    core_rst_raw = 1'b1;
    rf_cycles(30);
    strict = 1'b1;
    rf_cycles(16 * 40);

    // Drain and check that every strict sample arrived
    sending = 1'b0;
    rf_cycles(40);
    for (int s = 0; s < sent; s++) begin
      if (must_arrive[s] && !sent_in_reset[s] && !arrived[s]) begin
        $error("sample %0d, sent at %0.1f ns, was lost", s, sent_at[s]);
        errors++;
      end
    end
    $display("crossing at %0.3f and %0.3f ns: %0d samples sent, %0d delivered in order, %0d errors",
             RF_PERIOD, CORE_PERIOD, sent, count_arrived(), errors);
    done = 1'b1;
  end

  function automatic int count_arrived();
    int total;
    total = 0;
    for (int s = 0; s < sent; s++) begin
      total += int'(arrived[s]);
    end
    return total;
  endfunction

endmodule
