// One correlator with a given lane count, driven from the case files
module corr_bench #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  output logic done,
  output int   errors
);

  localparam int MAX_CASES   = 16;
  localparam int MAX_SAMPLES = 4096;
  localparam int ROUNDS      = (12 + LANES - 1) / LANES;
  localparam int BUSY        = 16 * ROUNDS + 1;
  localparam int MIN_GAP     = 62;

  localparam int CUT   = 0;
  localparam int EARLY = 1;

  localparam logic [35:0] LAST_CASE = '1;

  logic        clear = 1'b0;
  logic        dec_valid = 1'b0;
  logic [11:0] dec_i = 12'd0;
  logic [11:0] dec_q = 12'd0;
  logic        energy_valid;
  logic [71:0] energy;
  logic [7:0]  sample_cycles;

  cse_pss_corr #(.CORR_LANES(LANES)) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .clear         (clear),
    .dec_valid     (dec_valid),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .energy_valid  (energy_valid),
    .energy        (energy),
    .sample_cycles (sample_cycles)
  );

  logic [35:0] cases [MAX_CASES];
  logic [23:0] samples [MAX_SAMPLES];
  logic [71:0] expected [MAX_SAMPLES];
  int          received = 0;
  logic [71:0] last_energy;
  logic        seen = 1'b0;
  logic        drain = 1'b0;

  // Output check
  always @(posedge clk) begin
    if (rst_n && energy_valid) begin
      if (energy !== expected[received]) begin
        $error("%0d lanes, sample %0d: energies %h, expected %h", LANES, received, energy, expected[received]);
        errors++;
      end
      received++;
    end
  end

  // Held energies and the cycle count
  always @(negedge clk) begin
    if (rst_n) begin
      if (seen && !energy_valid && energy !== last_energy) begin
        $error("%0d lanes: energies changed without energy_valid", LANES);
        errors++;
      end
      if (energy_valid) begin
        if (sample_cycles != 8'(16 * ROUNDS)) begin
          $error("%0d lanes: sample_cycles %0d, expected %0d", LANES, sample_cycles, 16 * ROUNDS);
          errors++;
        end
        seen = 1'b1;
      end
      last_energy = energy;
    end
  end

  task automatic send(input logic [23:0] value);
    dec_valid = 1'b1;
    {dec_i, dec_q} = value;
    @(negedge clk);
    dec_valid = 1'b0;
    {dec_i, dec_q} = 24'hxxxxxx;
  endtask

  // Gaps: mostly at or above the minimum spacing and the busy time, and now
  // and then one sample early, which must wait in the incoming register.
  function automatic int next_gap();
    int floor_gap;
    floor_gap = (BUSY > MIN_GAP) ? BUSY : MIN_GAP;
    if (drain) begin
      drain = 1'b0;
      return 2 * BUSY + $urandom_range(0, 20);
    end
    if ($urandom_range(0, 7) == 0) begin
      drain = 1'b1;
      return $urandom_range(1, BUSY - 1);
    end
    return floor_gap + $urandom_range(0, 70);
  endfunction

  initial begin
    string directory;
    int case_count;
    int first_sample;
    int first_output;
    logic [3:0]  flags;
    logic [15:0] sample_count;
    logic [15:0] output_count;

    done = 1'b0;
    errors = 0;
    if (!$value$plusargs("cases=%s", directory)) begin
      $fatal(1, "no +cases=DIRECTORY given");
    end
    $readmemh({directory, "/cases.hex"}, cases);
    $readmemh({directory, "/samples.hex"}, samples);
    $readmemh({directory, "/expected.hex"}, expected);
    case_count = 0;
    while (cases[case_count] != LAST_CASE) begin
      case_count++;
    end

    @(posedge rst_n);
    repeat (2) @(negedge clk);
    if (sample_cycles != 8'd0) begin
      $error("%0d lanes: sample_cycles %0d after reset", LANES, sample_cycles);
      errors++;
    end

    first_sample = 0;
    first_output = 0;
    for (int c = 0; c < case_count; c++) begin
      {flags, sample_count, output_count} = cases[c];

      clear = 1'b1;
      @(negedge clk);
      clear = 1'b0;
      repeat (flags[EARLY] ? 1 : 20) @(negedge clk);

      for (int n = 0; n < sample_count; n++) begin
        if (flags[CUT] && n == int'(sample_count) - 1) begin
          // the last sample is sent alone and cleared before it finishes
          wait (received == first_output + int'(output_count));
          @(negedge clk);
          send(samples[first_sample + n]);
          repeat ($urandom_range(1, 16 * ROUNDS)) @(negedge clk);
        end else begin
          send(samples[first_sample + n]);
          repeat (next_gap() - 1) @(negedge clk);
        end
      end

      repeat (flags[CUT] ? 0 : 2 * BUSY + 20) @(negedge clk);
      if (!flags[CUT] && received != first_output + int'(output_count)) begin
        $error("%0d lanes, case %0d: %0d results, expected %0d", LANES, c, received - first_output, output_count);
        errors++;
      end
      first_sample += int'(sample_count);
      first_output += int'(output_count);
    end

    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    repeat (2 * BUSY + 20) @(negedge clk);
    if (received != first_output) begin
      $error("%0d lanes: %0d results in all, expected %0d", LANES, received, first_output);
      errors++;
    end
    $display("%0d lanes: %0d cases, %0d results checked, %0d errors", LANES, case_count, received, errors);
    done = 1'b1;
  end

endmodule
