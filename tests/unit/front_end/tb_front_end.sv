// Front end against the model: derotation, decimation, clear and spacing
module tb_front_end;

  localparam int MAX_CASES   = 16;
  localparam int MAX_SAMPLES = 4096;

  localparam int CUT        = 0;
  localparam int DENSE      = 1;
  localparam int WITH_CLEAR = 2;

  localparam logic [51:0] LAST_CASE = '1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic [15:0] nco_freq = 16'd0;
  logic        sample_valid = 1'b0;
  logic [11:0] sample_i = 12'd0;
  logic [11:0] sample_q = 12'd0;
  logic        dec_valid;
  logic [11:0] dec_i;
  logic [11:0] dec_q;

  always #4.2105 clk = ~clk;

  cse_front_end u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .clear        (clear),
    .nco_freq     (nco_freq),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .dec_valid    (dec_valid),
    .dec_i        (dec_i),
    .dec_q        (dec_q)
  );

  logic [51:0] cases [MAX_CASES];
  logic [23:0] samples [MAX_SAMPLES];
  logic [23:0] expected [MAX_SAMPLES];
  int          received = 0;
  int          errors = 0;

  // Output check
  always @(posedge clk) begin
    if (rst_n && dec_valid) begin
      if ({dec_i, dec_q} !== expected[received]) begin
        $error("output %0d: got %h, expected %h", received, {dec_i, dec_q}, expected[received]);
        errors++;
      end
      received++;
    end
  end

  // Stimulus
  initial begin
    string directory;
    int case_count;
    int first_sample;
    int first_output;
    logic [3:0]  flags;
    logic [15:0] sample_count;
    logic [15:0] output_count;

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

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    first_sample = 0;
    first_output = 0;
    for (int c = 0; c < case_count; c++) begin
      {flags, nco_freq, sample_count, output_count} = cases[c];

      // Clear, with a sample in the same cycle that must be dropped
      clear = 1'b1;
      if (flags[WITH_CLEAR]) begin
        sample_valid = 1'b1;
        {sample_i, sample_q} = 24'h7ff800;
      end
      @(negedge clk);
      clear = 1'b0;
      sample_valid = 1'b0;
      nco_freq = 16'hxxxx;

      // Samples
      for (int n = 0; n < sample_count; n++) begin
        repeat (flags[DENSE] ? $urandom_range(3, 5) : $urandom_range(3, 40)) begin
          {sample_i, sample_q} = 24'hxxxxxx;
          @(negedge clk);
        end
        sample_valid = 1'b1;
        {sample_i, sample_q} = samples[first_sample + n];
        @(negedge clk);
        sample_valid = 1'b0;
        {sample_i, sample_q} = 24'hxxxxxx;
      end

      // The next clear comes early in a cut case, so the last output is lost
      repeat (flags[CUT] ? 2 : 12) @(negedge clk);
      if (!flags[CUT] && received != first_output + int'(output_count)) begin
        $error("case %0d: %0d outputs, expected %0d", c, received - first_output, output_count);
        errors++;
      end
      first_sample += int'(sample_count);
      first_output += int'(output_count);
    end

    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    repeat (12) @(negedge clk);
    if (received != first_output) begin
      $error("%0d outputs in all, expected %0d", received, first_output);
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "front end: %0d errors", errors);
    end
    $display("front end: %0d cases, %0d outputs match the model", case_count, received);
    $finish;
  end

endmodule
