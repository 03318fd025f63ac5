// Testbench of the read-modify-write engine on one bank
module tb_rmw #(
  parameter int FORMAT = 0
);

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        upd_valid = 1'b0;
  logic        upd_ready;
  logic [8:0]  upd_addr = '0;
  logic [63:0] upd_operand = '0;
  logic        upd_clear = 1'b0;
  logic        wr_valid = 1'b0;
  logic        wr_ready;
  logic [8:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic        rd_valid = 1'b0;
  logic        rd_ready;
  logic [8:0]  rd_addr = '0;
  logic        rd_data_valid;
  logic [63:0] rd_data;
  logic        res_valid;
  logic [8:0]  res_addr;
  logic [63:0] res_word;
  logic        idle;
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  // Expected values that travel with each request
  logic [63:0] upd_expect = '0;
  logic [63:0] rd_expect = '0;

  always #5 clk = ~clk;

  cse_rmw #(.FORMAT(FORMAT)) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_addr      (upd_addr),
    .upd_operand   (upd_operand),
    .upd_clear     (upd_clear),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_addr       (rd_addr),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .res_valid     (res_valid),
    .res_addr      (res_addr),
    .res_word      (res_word),
    .idle          (idle),
    .sram_enable   (sram_enable),
    .sram_write    (sram_write),
    .sram_addr     (sram_addr),
    .sram_wdata    (sram_wdata),
    .sram_rdata    (sram_rdata)
  );

  cse_sram_512x64 u_bank (
    .clk   (clk),
    .enable(sram_enable),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Monitor
  // Every value is sampled at the rising edge, so it belongs to the cycle
  // that the edge ends.
  typedef struct {
    logic [8:0]  addr;
    logic [63:0] word;
    int          cycle;
  } result_t;

  typedef enum int {PORT_IDLE, PORT_READ, PORT_WRITE} port_op_t;

  int          cycle = 0;
  int          errors = 0;
  int          results_checked = 0;
  int          reads_checked = 0;
  result_t     result_queue [$];
  logic [63:0] read_queue [$];
  int          last_update [int];
  int          spacing_count [1:8];

  port_op_t    port_expect = PORT_IDLE;
  logic [8:0]  port_expect_addr;
  logic [63:0] port_expect_data;
  logic        update_fired = 1'b0;
  logic        write_ready_was_low = 1'b0;
  int          cycles_out_of_reset = 0;

  initial begin
    for (int spacing = 1; spacing <= 8; spacing++) begin
      spacing_count[spacing] = 0;
    end
  end

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_queue.delete();
      read_queue.delete();
      last_update.delete();
      port_expect = PORT_IDLE;
      update_fired = 1'b0;
      write_ready_was_low = 1'b0;
      cycles_out_of_reset = 0;
    end else begin
      automatic logic update_fire = upd_valid & upd_ready;
      automatic logic write_fire = wr_valid & wr_ready;
      automatic logic read_fire = rd_valid & rd_ready;

      // Port operation of this cycle
      if (res_valid) begin
        if (port_expect != PORT_IDLE) begin
          fail("a request took the port in the cycle of a result write");
        end
        if (!(sram_enable && sram_write && sram_addr == res_addr && sram_wdata == res_word)) begin
          fail($sformatf("result write of word %0d missing on the port", res_addr));
        end
      end else if (port_expect == PORT_IDLE) begin
        if (sram_enable) begin
          fail("port enabled with no request");
        end
      end else begin
        if (!sram_enable || sram_write != (port_expect == PORT_WRITE) || sram_addr != port_expect_addr) begin
          fail($sformatf("port shows enable %b write %b addr %0d, expected %s of %0d",
                         sram_enable, sram_write, sram_addr, port_expect.name(), port_expect_addr));
        end
        if (port_expect == PORT_WRITE && sram_wdata != port_expect_data) begin
          fail("plain write data differs on the port");
        end
      end

      // Result in issue order, written three cycles after its read
      if (res_valid) begin
        if (result_queue.size() == 0) begin
          fail("result with no update outstanding");
        end else begin
          automatic result_t expected = result_queue.pop_front();
          if (res_addr != expected.addr || res_word != expected.word) begin
            fail($sformatf("result word %0d = %016x, expected word %0d = %016x",
                           res_addr, res_word, expected.addr, expected.word));
          end
          if (cycle != expected.cycle + 4) begin
            fail($sformatf("result of the update accepted in cycle %0d written in cycle %0d",
                           expected.cycle, cycle));
          end
          results_checked++;
        end
      end

      // Plain read data in request order
      if (rd_data_valid) begin
        if (read_queue.size() == 0) begin
          fail("read data with no read outstanding");
        end else begin
          automatic logic [63:0] expected = read_queue.pop_front();
          if (rd_data != expected) begin
            fail($sformatf("read data %016x, expected %016x", rd_data, expected));
          end
          reads_checked++;
        end
      end

      // Arbitration
      // The ready outputs are low in the first cycle out of reset.
      if (update_fire + write_fire + read_fire > 1) begin
        fail("more than one request accepted in a cycle");
      end
      if (cycles_out_of_reset >= 2) begin
        if (write_ready_was_low && !res_valid) begin
          fail("wr_ready was low with no result write following");
        end
        if (upd_valid && !upd_ready && !wr_valid && !update_fired && !result_due()) begin
          fail("update refused with the port free");
        end
        if (read_fire && upd_valid && !update_fired && !result_due()) begin
          fail("plain read taken ahead of an update");
        end
        if (rd_valid && !rd_ready && !wr_valid && !upd_valid && !result_due()) begin
          fail("plain read refused with the port free");
        end
      end
      write_ready_was_low = !wr_ready;
      cycles_out_of_reset++;

      // Requests of this cycle
      port_expect = PORT_IDLE;
      if (write_fire) begin
        port_expect = PORT_WRITE;
        port_expect_addr = wr_addr;
        port_expect_data = wr_data;
      end
      if (update_fire) begin
        port_expect = PORT_READ;
        port_expect_addr = upd_addr;
        result_queue.push_back('{addr: upd_addr, word: upd_expect, cycle: cycle});
        if (last_update.exists(int'(upd_addr)) && cycle - last_update[int'(upd_addr)] <= 8) begin
          spacing_count[cycle - last_update[int'(upd_addr)]]++;
        end
        last_update[int'(upd_addr)] = cycle;
      end
      if (read_fire) begin
        port_expect = PORT_READ;
        port_expect_addr = rd_addr;
        read_queue.push_back(rd_expect);
      end
      update_fired = update_fire;
      cycle++;
    end
  end

  // A result write is due next cycle exactly when wr_ready is low.
  function automatic logic result_due();
    return !wr_ready;
  endfunction

  // Request streams
  task automatic drive_updates(input string path);
    int          file;
    int          gap;
    int          clear;
    logic [8:0]  addr;
    logic [63:0] operand;
    logic [63:0] result;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%d %h %h %d %h", gap, addr, operand, clear, result) == 5) begin
      if (gap > 0) begin
        upd_valid = 1'b0;
        repeat (gap) @(negedge clk);
      end
      upd_valid = 1'b1;
      upd_addr = addr;
      upd_operand = operand;
      upd_clear = clear[0];
      upd_expect = result;
      do @(posedge clk); while (!upd_ready);
      @(negedge clk);
    end
    upd_valid = 1'b0;
    $fclose(file);
  endtask

  task automatic drive_writes(input string path);
    int          file;
    int          gap;
    logic [8:0]  addr;
    logic [63:0] data;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%d %h %h", gap, addr, data) == 3) begin
      if (gap > 0) begin
        wr_valid = 1'b0;
        repeat (gap) @(negedge clk);
      end
      wr_valid = 1'b1;
      wr_addr = addr;
      wr_data = data;
      do @(posedge clk); while (!wr_ready);
      @(negedge clk);
    end
    wr_valid = 1'b0;
    $fclose(file);
  endtask

  task automatic drive_reads(input string path);
    int          file;
    int          gap;
    logic [8:0]  addr;
    logic [63:0] expected;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%d %h %h", gap, addr, expected) == 3) begin
      if (gap > 0) begin
        rd_valid = 1'b0;
        repeat (gap) @(negedge clk);
      end
      rd_valid = 1'b1;
      rd_addr = addr;
      rd_expect = expected;
      do @(posedge clk); while (!rd_ready);
      @(negedge clk);
    end
    rd_valid = 1'b0;
    $fclose(file);
  endtask

  task automatic drain();
    do @(posedge clk); while (!idle || result_queue.size() != 0 || read_queue.size() != 0);
    repeat (4) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic run_phase(input string folder, input int number);
    string stem;
    stem = $sformatf("%s/%02d_", folder, number);
    @(negedge clk);
    fork
      drive_updates({stem, "upd.txt"});
      drive_writes({stem, "wr.txt"});
      drive_reads({stem, "rd.txt"});
    join
    drain();
  endtask

  // Priority on the port
  // With an update in flight, a plain write, a second update and a plain
  // read all ask at once, and a second plain write follows the first.
  typedef struct {
    logic       enable;
    logic       write;
    logic [8:0] addr;
  } port_t;

  task automatic check_priority();
    port_t observed [8];
    port_t expected [8];

    expected = '{'{1, 0, 300}, '{1, 1, 302}, '{1, 1, 304}, '{1, 1, 300},
                 '{1, 0, 301}, '{1, 0, 303}, '{0, 0, 0},   '{1, 1, 301}};

    @(negedge clk);
    wr_valid = 1'b1;
    wr_addr = 9'd303;
    wr_data = 64'h0123456789ABCDEF;
    do @(posedge clk); while (!wr_ready);
    @(negedge clk);
    wr_valid = 1'b0;
    repeat (4) @(negedge clk);

    upd_valid = 1'b1;
    upd_addr = 9'd300;
    upd_operand = '0;
    upd_clear = 1'b1;
    upd_expect = '0;
    @(posedge clk);
    if (!upd_ready) begin
      fail("update refused on an idle port");
    end

    fork
      begin
        @(negedge clk);
        upd_addr = 9'd301;
        do @(posedge clk); while (!upd_ready);
        @(negedge clk);
        upd_valid = 1'b0;
        upd_clear = 1'b0;
      end
      begin
        @(negedge clk);
        wr_valid = 1'b1;
        wr_addr = 9'd302;
        wr_data = 64'h1111222233334444;
        do @(posedge clk); while (!wr_ready);
        @(negedge clk);
        wr_addr = 9'd304;
        wr_data = 64'h5555666677778888;
        do @(posedge clk); while (!wr_ready);
        @(negedge clk);
        wr_valid = 1'b0;
      end
      begin
        @(negedge clk);
        rd_valid = 1'b1;
        rd_addr = 9'd303;
        rd_expect = 64'h0123456789ABCDEF;
        do @(posedge clk); while (!rd_ready);
        @(negedge clk);
        rd_valid = 1'b0;
      end
      begin
        for (int index = 0; index < 8; index++) begin
          @(posedge clk);
          observed[index] = '{sram_enable, sram_write, sram_addr};
        end
      end
    join

    for (int index = 0; index < 8; index++) begin
      if (observed[index].enable != expected[index].enable
          || (expected[index].enable && observed[index] != expected[index])) begin
        fail($sformatf("priority cycle %0d: port %b %b %0d, expected %b %b %0d", index,
                       observed[index].enable, observed[index].write, observed[index].addr,
                       expected[index].enable, expected[index].write, expected[index].addr));
      end
    end
    drain();
  endtask

  // Reset in mid-traffic
  // A stream of clearing updates is cut by reset. Nothing may come out in
  // reset, and an update offered in the first cycle after it is taken once.
  task automatic check_reset();
    logic [63:0] operand;

    fork
      begin : stream
        for (int index = 1; index < 40; index++) begin
          @(negedge clk);
          upd_valid = 1'b1;
          upd_addr = 9'd40;
          upd_operand = 64'(index);
          upd_clear = 1'b1;
          upd_expect = 64'(index);
          do @(posedge clk); while (!upd_ready);
        end
      end
      begin
        repeat (9) @(posedge clk);
        #2;
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    upd_valid = 1'b0;

    #1;
    if (upd_ready || wr_ready || rd_ready || sram_enable || res_valid || rd_data_valid || !idle) begin
      fail("outputs not cleared as reset asserts");
    end
    repeat (3) @(negedge clk);
    if (upd_ready || wr_ready || rd_ready || sram_enable || res_valid || rd_data_valid || !idle) begin
      fail("outputs active in reset");
    end

    operand = (FORMAT == 0) ? {4'd0, 10'd255, 10'd1023, 10'd1, 10'd512, 10'd2, 10'd1022} : 64'h8000_7FFF_0001_FFFF;
    rst_n = 1'b1;
    upd_valid = 1'b1;
    upd_addr = 9'd41;
    upd_operand = operand;
    upd_clear = 1'b1;
    upd_expect = operand;
    #1;
    if (upd_ready) begin
      fail("update accepted in the first cycle after reset");
    end
    do @(posedge clk); while (!upd_ready);
    @(negedge clk);
    upd_valid = 1'b0;
    upd_clear = 1'b0;
    drain();
    if (results_checked == 0) begin
      fail("no result checked");
    end
  endtask

  // Run
  initial begin
    string folder;
    int    index_file;
    int    number;
    string name;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "give +vectors=FOLDER");
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    index_file = $fopen({folder, "/phases.txt"}, "r");
    if (index_file == 0) begin
      $fatal(1, "cannot open %s/phases.txt", folder);
    end
    while ($fscanf(index_file, "%d %s", number, name) == 2) begin
      if (name == "spacing") begin
        check_priority();
      end
      run_phase(folder, number);
      $display("phase %s done at cycle %0d, %0d results and %0d reads checked",
               name, cycle, results_checked, reads_checked);
    end
    $fclose(index_file);

    check_reset();

    // An update is never accepted one cycle after another, nor in the
    // cycle before a result write, so 1 and 3 cannot occur.
    for (int spacing = 1; spacing <= 8; spacing++) begin
      $display("same-word updates accepted %0d cycles apart: %0d", spacing, spacing_count[spacing]);
      if ((spacing == 1 || spacing == 3) != (spacing_count[spacing] == 0)) begin
        fail($sformatf("same-word spacing %0d seen %0d times", spacing, spacing_count[spacing]));
      end
    end

    if (errors != 0) begin
      $fatal(1, "FORMAT %0d: %0d errors", FORMAT, errors);
    end
    $display("PASS FORMAT %0d: %0d results and %0d reads checked", FORMAT, results_checked, reads_checked);
    $finish;
  end

endmodule
