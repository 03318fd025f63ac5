// Testbench of the PSS accumulator against the model's searches
module tb_pss_accum;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [7:0]   half_frames = 8'd1;
  logic [4:0]   shift = 5'd0;
  logic         abort = 1'b0;
  logic         energy_valid = 1'b0;
  logic [71:0]  energy = '0;
  logic         running;
  logic         done;
  logic         stopped;
  logic [335:0] candidates;

  always #5 clk = ~clk;

  cse_pss_accum u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .start        (start),
    .half_frames  (half_frames),
    .shift        (shift),
    .abort        (abort),
    .energy_valid (energy_valid),
    .energy       (energy),
    .running      (running),
    .done         (done),
    .stopped      (stopped),
    .candidates   (candidates)
  );

  int errors = 0;
  int done_count = 0;
  int stopped_count = 0;
  int gated_edges = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // Pulse and hand-over checks
  logic start_seen = 1'b0;
  logic done_seen = 1'b0;
  logic stopped_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (start_seen && !running) begin
        fail("running did not rise after start");
      end
      if (done && done_seen) begin
        fail("done longer than one cycle");
      end
      if (stopped && stopped_seen) begin
        fail("stopped longer than one cycle");
      end
      if ((done || stopped) && running) begin
        fail("running still high with done or stopped");
      end
      done_count += int'(done);
      stopped_count += int'(stopped);
      start_seen = start && !running;
      done_seen = done;
      stopped_seen = stopped;
    end
  end

  always @(posedge u_dut.unit_clk) begin
    gated_edges++;
  end

  // Stimulus
  logic [71:0] energies [$];
  logic [27:0] expected [12];

  task automatic load_case(input string energy_path, input string expected_path);
    int          file;
    logic [23:0] triple [3];
    logic [27:0] field;

    energies.delete();
    file = $fopen(energy_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", energy_path);
    end
    while ($fscanf(file, "%h %h %h", triple[0], triple[1], triple[2]) == 3) begin
      energies.push_back({triple[2], triple[1], triple[0]});
    end
    $fclose(file);

    file = $fopen(expected_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", expected_path);
    end
    for (int index = 0; index < 12; index++) begin
      if ($fscanf(file, "%h", field) != 1) begin
        $fatal(1, "short file %s", expected_path);
      end
      expected[index] = field;
    end
    $fclose(file);
  endtask

  task automatic pulse_energy(input logic [71:0] value, input int spacing);
    repeat ($urandom_range(spacing, 1) - 1) @(negedge clk);
    energy_valid = 1'b1;
    energy = value;
    @(negedge clk);
    energy_valid = 1'b0;
    energy = 72'({$urandom(), $urandom(), $urandom()});
  endtask

  task automatic start_search(input int frames, input int energy_shift);
    @(negedge clk);
    start = 1'b1;
    half_frames = 8'(frames);
    shift = 5'(energy_shift);
    @(negedge clk);
    start = 1'b0;
    half_frames = 8'($urandom());
    shift = 5'($urandom());
  endtask

  task automatic check_candidates(input string name);
    for (int index = 0; index < 12; index++) begin
      if (candidates[28*index +: 28] != expected[index]) begin
        fail($sformatf("%s: root %0d rank %0d is position %0d exponent %0d mantissa %0d valid %b, expected position %0d exponent %0d mantissa %0d valid %b",
                       name, index / 4, index % 4,
                       candidates[28*index + 15 +: 13], candidates[28*index + 11 +: 4],
                       candidates[28*index + 1 +: 10], candidates[28*index],
                       expected[index][27:15], expected[index][14:11], expected[index][10:1], expected[index][0]));
      end
    end
  endtask

  task automatic run_case(input string name, input int frames, input int energy_shift, input int spacing,
                          input int abort_after, input int abort_delay);
    int          done_before;
    int          stopped_before;
    int          edges_before;
    logic [335:0] result;

    done_before = done_count;
    stopped_before = stopped_count;
    start_search(frames, energy_shift);

    if (abort_after != 0) begin
      for (int index = 0; index < abort_after; index++) begin
        pulse_energy(energies[index], spacing);
      end
      repeat (abort_delay) @(negedge clk);
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      if (abort_after < energies.size() || abort_after < frames * 4800) begin
        if (running || !stopped) begin
          fail($sformatf("%s: abort did not stop the search", name));
        end
      end
      for (int index = 0; index < 30; index++) begin
        pulse_energy(energies[index], spacing);
      end
      if ((done_count - done_before) + (stopped_count - stopped_before) != 1 || running) begin
        fail($sformatf("%s: %0d done and %0d stopped pulses", name, done_count - done_before,
                       stopped_count - stopped_before));
      end
      if (done_count != done_before) begin
        check_candidates(name);
      end

      // An abort while idle does nothing
      stopped_before = stopped_count;
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      repeat (4) @(negedge clk);
      if (stopped_count != stopped_before || running) begin
        fail($sformatf("%s: abort while idle had an effect", name));
      end
      return;
    end

    foreach (energies[index]) begin
      pulse_energy(energies[index], spacing);
      if (done_count != done_before) begin
        fail($sformatf("%s: done after %0d of %0d energy pulses", name, index + 1, energies.size()));
      end
    end

    // Pulses past the end of the search are ignored.
    for (int wait_cycles = 0; done_count == done_before; wait_cycles++) begin
      if (wait_cycles > 100) begin
        fail($sformatf("%s: no done", name));
        return;
      end
      if (wait_cycles % 3 == 0) begin
        energy_valid = 1'b1;
        energy = 72'({$urandom(), $urandom(), $urandom()});
      end
      @(negedge clk);
      energy_valid = 1'b0;
    end
    check_candidates(name);

    // Held until the next start, with the unit clock stopped
    result = candidates;
    repeat (8) @(negedge clk);
    edges_before = gated_edges;
    repeat (40) @(negedge clk);
    if (gated_edges != edges_before) begin
      fail($sformatf("%s: unit clock running while idle", name));
    end
    for (int index = 0; index < 20; index++) begin
      pulse_energy(energies[index], 3);
    end
    if (candidates != result || running || done_count != done_before + 1) begin
      fail($sformatf("%s: candidates not held after done", name));
    end
  endtask

  // Reset in mid-search
  // The search of the last case is cut by reset and then run again from a
  // start in the first cycle after reset.
  task automatic check_reset(input int frames, input int energy_shift);
    int done_before;

    start_search(frames, energy_shift);
    for (int index = 0; index < 1000; index++) begin
      pulse_energy(energies[index], 1);
    end
    #3;
    rst_n = 1'b0;
    #1;
    if (running || done || stopped || candidates != '0) begin
      fail("outputs not cleared as reset asserts");
    end
    repeat (3) @(negedge clk);

    done_before = done_count;
    rst_n = 1'b1;
    start = 1'b1;
    half_frames = 8'(frames);
    shift = 5'(energy_shift);
    @(negedge clk);
    start = 1'b0;
    if (!running) begin
      fail("start in the first cycle after reset not taken");
    end
    foreach (energies[index]) begin
      pulse_energy(energies[index], 1);
    end
    repeat (20) @(negedge clk);
    if (done_count != done_before + 1) begin
      fail("no done after reset");
    end
    check_candidates("after reset");
  endtask

  // Run
  initial begin
    string folder;
    int    index_file;
    string name;
    string energy_path;
    string expected_path;
    int    frames;
    int    energy_shift;
    int    spacing;
    int    abort_after;
    int    abort_delay;
    int    count;

    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "give +cases=FOLDER");
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (running || done || stopped || candidates != '0) begin
      fail("outputs not clear after reset");
    end

    index_file = $fopen({folder, "/cases.txt"}, "r");
    if (index_file == 0) begin
      $fatal(1, "cannot open %s/cases.txt", folder);
    end
    while ($fscanf(index_file, "%s %d %d %d %d %d %d %s %s", name, frames, energy_shift, spacing, abort_after,
                   abort_delay, count, energy_path, expected_path) == 9) begin
      load_case(energy_path, expected_path);
      if (energies.size() != count) begin
        $fatal(1, "%s: %0d energies read, %0d expected", name, energies.size(), count);
      end
      run_case(name, frames, energy_shift, spacing, abort_after, abort_delay);
      $display("case %s done at %0t, %0d errors so far", name, $time, errors);
    end
    $fclose(index_file);

    check_reset(frames, energy_shift);

    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("PASS %0d searches done, %0d stopped", done_count, stopped_count);
    $finish;
  end

endmodule
