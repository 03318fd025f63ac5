// Four-state run: the link controls of cse_top never read x or z after reset
`timescale 1ns/1ps

module cse_xcheck_tb;

  localparam real CORE_PERIOD = 8.421;
  localparam real RF_PERIOD = 32.552;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_CYCLES = 200;
  localparam int READY_TIMEOUT = 1000;

  localparam logic [3:0] KIND_CONFIG = 4'd3;
  localparam logic [3:0] KIND_COMMAND = 4'd4;
  localparam logic [3:0] KIND_UNKNOWN = 4'd15;
  localparam logic [3:0] OPCODE_READ = 4'd5;
  localparam logic [7:0] NCO_FREQ = 8'h00;
  localparam logic [7:0] CAPABILITY = 8'h10;
  localparam logic [7:0] STATE = 8'h13;
  localparam logic [23:0] NCO_VALUE = 24'h005a3c;

  localparam logic [3:0] TYPE_RESET_DONE = 4'd1;
  localparam logic [3:0] TYPE_ERROR = 4'd5;
  localparam logic [3:0] TYPE_REG_VALUE = 4'd6;

  logic        core_clk = 1'b0;
  logic        rf_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rf_rst_n = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        smp_valid = 1'b0;
  logic        re_valid = 1'b0;
  logic [39:0] re_data = '0;
  wire         re_ready;
  wire         st_valid;
  wire  [31:0] st_data;
  logic        st_ready = 1'b1;
  wire         sb_valid;
  wire  [63:0] sb_data;
  logic        sb_ready = 1'b1;

  // Functional mode. A netlist after scan insertion has the chain ports too.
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
`ifdef SCAN_PORTS
    .scan_in    (8'd0),
    .scan_out   (),
`endif
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(RF_PERIOD / 2.0) rf_clk = ~rf_clk;

  // Known-value check at every falling edge
  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_cycles = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({re_ready, st_valid, sb_valid}) ||
          (st_valid === 1'b1 && $isunknown(st_data)) ||
          (sb_valid === 1'b1 && $isunknown(sb_data))) begin
        unknown_cycles++;
        if (unknown_cycles <= 8) begin
          $display("%t: re_ready %b st_valid %b st_data %h sb_valid %b sb_data %h",
                   $realtime, re_ready, st_valid, st_data, sb_valid, sb_data);
        end
      end
    end
  end

  // Status beats, taken at the next rising edge. Inputs change 1 ns after
  // a rising edge, so both sides are settled at the falling edge.
  logic [31:0] beats [$];
  int failures = 0;

  always @(negedge core_clk) begin
    if (checking && st_valid === 1'b1 && st_ready === 1'b1) begin
      beats.push_back(st_data);
    end
  end

  task automatic next_cycles(int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic send_beat(logic [3:0] kind, logic [35:0] fields);
    int waited = 0;
    bit taken = 1'b0;
    re_valid = 1'b1;
    re_data = {kind, fields};
    while (!taken) begin
      @(negedge core_clk);
      taken = re_ready === 1'b1;
      waited++;
      if (waited > READY_TIMEOUT) begin
        $fatal(1, "re_ready stayed low for %0d cycles", READY_TIMEOUT);
      end
      next_cycles(1);
    end
    re_valid = 1'b0;
    re_data = '0;
  endtask

  task automatic expect_beat(int index, logic [31:0] value, logic [31:0] mask, string what);
    if (index >= beats.size()) begin
      $error("status beat %0d (%s) missing", index, what);
      failures++;
    end else if ((beats[index] & mask) !== (value & mask)) begin
      $error("status beat %0d (%s) is %h", index, what, beats[index]);
      failures++;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // Both resets, with the clocks running
    next_cycles(2);
    checking = 1'b1;
    next_cycles(RESET_CYCLES);
    rf_rst_n = 1'b1;
    core_rst_n = 1'b1;

    next_cycles(IDLE_CYCLES);

    // Traffic: a register write, three reads and an unknown beat kind, with
    // the status link stalled for a few cycles in the middle
    send_beat(KIND_CONFIG, {NCO_FREQ, 4'd0, NCO_VALUE});
    send_beat(KIND_COMMAND, {OPCODE_READ, NCO_FREQ, 24'd0});
    st_ready = 1'b0;
    send_beat(KIND_COMMAND, {OPCODE_READ, CAPABILITY, 24'd0});
    next_cycles(5);
    st_ready = 1'b1;
    send_beat(KIND_COMMAND, {OPCODE_READ, STATE, 24'd0});
    next_cycles(20);
    send_beat(KIND_UNKNOWN, 36'd0);

    next_cycles(DRAIN_CYCLES);
    checking = 1'b0;

    // The traffic must have come back, or the run shows nothing
    expect_beat(0, {TYPE_RESET_DONE, 4'd0, 24'd0}, 32'hff00_0000, "RESET_DONE");
    expect_beat(1, {TYPE_REG_VALUE, 4'd1, 16'd0, NCO_FREQ}, 32'hffff_ffff, "REG_VALUE header");
    expect_beat(2, {8'd0, NCO_VALUE}, 32'h00ff_ffff, "NCO_FREQ value");
    expect_beat(3, {TYPE_REG_VALUE, 4'd1, 16'd0, CAPABILITY}, 32'hffff_ffff, "REG_VALUE header");
    expect_beat(5, {TYPE_REG_VALUE, 4'd1, 16'd0, STATE}, 32'hffff_ffff, "REG_VALUE header");
    expect_beat(6, {8'd0, 24'd0}, 32'h00ff_ffff, "STATE value, idle");
    expect_beat(7, {TYPE_ERROR, 4'd0, 8'd1, 16'd0}, 32'hffff_0000, "BAD_KIND error");
    if (beats.size() != 8) begin
      $error("%0d status beats, expected 8", beats.size());
      failures++;
    end
    if (unknown_cycles > 0) begin
      $error("%0d of %0d cycles with an unknown control output", unknown_cycles, checked_cycles);
      failures++;
    end
    if (failures == 0) begin
      $display("XCHECK PASS: %0d cycles, %0d status beats, no unknown control output", checked_cycles, beats.size());
    end
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "watchdog");
  end

endmodule
