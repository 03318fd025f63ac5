// PSS accumulator and peak search
//
// Every second energy pulse completes one word (two positions, three roots),
// which the engine of its bank adds in place. The first half-frame clears
// each word as it is updated, so a search never has to clear the banks. In
// the last half-frame every result word is offered to the three peak
// trackers, the even position first, and done follows the last one.
module cse_pss_accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         start,
  input  logic [7:0]   half_frames,
  input  logic [4:0]   shift,
  input  logic         abort,
  input  logic         energy_valid,
  input  logic [71:0]  energy,
  output logic         running,
  output logic         done,
  output logic         stopped,
  output logic [335:0] candidates
);

  localparam int BANKS = 5;
  localparam int ROOTS = 3;
  localparam int LAST_ROW = 479;

  logic              unit_clk;
  logic              clock_enable;
  logic              busy;

  logic [4:0]        energy_shift;
  logic [7:0]        last_half_frame;
  logic              feeding;
  logic              odd;
  logic [2:0]        bank;
  logic [8:0]        row;
  logic [7:0]        half_frame;
  logic              last_word;
  logic [29:0]       values;
  logic [29:0]       even_values;

  logic              request_valid;
  logic [2:0]        request_bank;
  logic [8:0]        request_row;
  logic [59:0]       request_operand;
  logic              request_clear;
  logic              request_track;
  logic              request_final;
  logic              request_taken;

  logic [3:0]        track_delay;
  logic [3:0]        final_delay;

  logic [BANKS-1:0]  upd_valid;
  logic [BANKS-1:0]  upd_ready;
  logic [BANKS-1:0]  res_valid;
  logic [8:0]        res_addr [BANKS];
  logic [63:0]       res_word [BANKS];
  logic [BANKS-1:0]  engine_idle;
  logic [BANKS-1:0]  sram_enable;
  logic [BANKS-1:0]  sram_write;
  logic [8:0]        sram_addr [BANKS];
  logic [63:0]       sram_wdata [BANKS];
  logic [63:0]       sram_rdata [BANKS];

  logic              result_valid;
  logic [63:0]       result_word;
  logic [8:0]        result_row;
  logic [2:0]        result_bank;
  logic              result_tracked;

  logic              offer_valid;
  logic [12:0]       offer_position;
  logic [3:0]        offer_exponent;
  logic [29:0]       offer_mantissas;
  logic              offer_final;
  logic              odd_pending;
  logic [29:0]       odd_mantissas;
  logic              odd_final;
  logic              last_insert;
  logic              peak_clear;
  logic [ROOTS-1:0]  peak_busy;

  // Search control, on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
      stopped <= 1'b0;
    end else begin
      done    <= running & ~abort & last_insert;
      stopped <= running & abort;
      if (start & ~running) begin
        running <= 1'b1;
      end else if (abort | last_insert) begin
        running <= 1'b0;
      end
    end
  end

  // Idle clock gate
  // Between energy pulses nothing changes unless an update or an offer is
  // still on its way, so the clock runs only for those cycles.
  assign busy = request_valid | ~&engine_idle | |track_delay | offer_valid | odd_pending | last_insert | peak_clear | |peak_busy;
  assign clock_enable = start | abort | energy_valid | busy;

  cse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // Root energies to 10-bit values
  always_comb begin
    for (int root = 0; root < ROOTS; root++) begin
      logic [23:0] shifted;
      shifted = energy[24*root +: 24] >> energy_shift;
      values[10*root +: 10] = (|shifted[23:10]) ? 10'd1023 : shifted[9:0];
    end
  end

  // Position counters
  assign last_word = bank == 3'(BANKS - 1) && row == 9'(LAST_ROW) && half_frame == last_half_frame;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_shift    <= '0;
      last_half_frame <= '0;
      feeding         <= 1'b0;
      odd             <= 1'b0;
      bank            <= '0;
      row             <= '0;
      half_frame      <= '0;
    end else if (start & ~running) begin
      energy_shift    <= shift;
      last_half_frame <= half_frames - 8'd1;
      feeding         <= 1'b1;
      odd             <= 1'b0;
      bank            <= '0;
      row             <= '0;
      half_frame      <= '0;
    end else if (running & abort) begin
      feeding <= 1'b0;
    end else if (energy_valid & feeding) begin
      odd <= ~odd;
      if (odd) begin
        if (last_word) begin
          feeding <= 1'b0;
        end
        if (bank != 3'(BANKS - 1)) begin
          bank <= bank + 3'd1;
        end else begin
          bank <= '0;
          if (row != 9'(LAST_ROW)) begin
            row <= row + 9'd1;
          end else begin
            row <= '0;
            half_frame <= half_frame + 8'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (energy_valid & feeding & ~odd) begin
      even_values <= values;
    end
  end

  // Update request
  // A bank sees one update in ten energy pulses, so its engine is always
  // ready and a request is taken in the cycle after it is formed.
  assign request_taken = |(upd_valid & upd_ready);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (energy_valid & feeding & odd & ~(running & abort)) begin
      request_valid <= 1'b1;
    end else if (request_taken) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (energy_valid & feeding & odd) begin
      request_bank    <= bank;
      request_row     <= row;
      request_operand <= {values, even_values};
      request_clear   <= half_frame == 8'd0;
      request_track   <= half_frame == last_half_frame;
      request_final   <= last_word;
    end
  end

  always_comb begin
    for (int index = 0; index < BANKS; index++) begin
      upd_valid[index] = request_valid && request_bank == 3'(index);
    end
  end

  // The engines return a result four cycles after taking its request.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_delay <= '0;
      final_delay <= '0;
    end else if (start & ~running) begin
      track_delay <= '0;
      final_delay <= '0;
    end else begin
      track_delay <= {track_delay[2:0], request_taken & request_track};
      final_delay <= {final_delay[2:0], request_taken & request_final};
    end
  end

  // Engines
  for (genvar index = 0; index < BANKS; index++) begin : g_engine
    cse_rmw #(.FORMAT(0)) u_rmw (
      .clk           (unit_clk),
      .rst_n         (rst_n),
      .upd_valid     (upd_valid[index]),
      .upd_ready     (upd_ready[index]),
      .upd_addr      (request_row),
      .upd_operand   ({4'd0, request_operand}),
      .upd_clear     (request_clear),
      .wr_valid      (1'b0),
      .wr_ready      (),
      .wr_addr       (9'd0),
      .wr_data       (64'd0),
      .rd_valid      (1'b0),
      .rd_ready      (),
      .rd_addr       (9'd0),
      .rd_data_valid (),
      .rd_data       (),
      .res_valid     (res_valid[index]),
      .res_addr      (res_addr[index]),
      .res_word      (res_word[index]),
      .idle          (engine_idle[index]),
      .sram_enable   (sram_enable[index]),
      .sram_write    (sram_write[index]),
      .sram_addr     (sram_addr[index]),
      .sram_wdata    (sram_wdata[index]),
      .sram_rdata    (sram_rdata[index])
    );
  end

  // Banks
  cse_sram_512x64 u_pss_bank0 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_addr[0]),
    .wdata  (sram_wdata[0]),
    .rdata  (sram_rdata[0])
  );

  cse_sram_512x64 u_pss_bank1 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write[1]),
    .addr   (sram_addr[1]),
    .wdata  (sram_wdata[1]),
    .rdata  (sram_rdata[1])
  );

  cse_sram_512x64 u_pss_bank2 (
    .clk    (clk),
    .enable (sram_enable[2]),
    .write  (sram_write[2]),
    .addr   (sram_addr[2]),
    .wdata  (sram_wdata[2]),
    .rdata  (sram_rdata[2])
  );

  cse_sram_512x64 u_pss_bank3 (
    .clk    (clk),
    .enable (sram_enable[3]),
    .write  (sram_write[3]),
    .addr   (sram_addr[3]),
    .wdata  (sram_wdata[3]),
    .rdata  (sram_rdata[3])
  );

  cse_sram_512x64 u_pss_bank4 (
    .clk    (clk),
    .enable (sram_enable[4]),
    .write  (sram_write[4]),
    .addr   (sram_addr[4]),
    .wdata  (sram_wdata[4]),
    .rdata  (sram_rdata[4])
  );

  // Result select
  // Requests are taken at least two cycles apart, so at most one engine
  // shows a result in any cycle.
  always_comb begin
    result_word = '0;
    result_row = '0;
    result_bank = '0;
    for (int index = 0; index < BANKS; index++) begin
      if (res_valid[index]) begin
        result_word = result_word | res_word[index];
        result_row = result_row | res_addr[index];
        result_bank = result_bank | 3'(index);
      end
    end
  end

  assign result_valid = |res_valid;
  assign result_tracked = result_valid & track_delay[3] & running;

  // Offers, even position then odd
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_final <= 1'b0;
      odd_pending <= 1'b0;
      last_insert <= 1'b0;
    end else if (start & ~running) begin
      offer_valid <= 1'b0;
      offer_final <= 1'b0;
      odd_pending <= 1'b0;
      last_insert <= 1'b0;
    end else begin
      offer_valid <= result_tracked | odd_pending;
      offer_final <= odd_pending & odd_final;
      odd_pending <= result_tracked;
      last_insert <= offer_valid & offer_final;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (result_tracked) begin
      offer_position  <= 13'(result_row * 10) + 13'({result_bank, 1'b0});
      offer_exponent  <= result_word[63:60];
      offer_mantissas <= result_word[29:0];
      odd_mantissas   <= result_word[59:30];
      odd_final       <= final_delay[3];
    end else if (odd_pending) begin
      offer_position  <= offer_position + 13'd1;
      offer_mantissas <= odd_mantissas;
    end
  end

  // Peak trackers, one per root
  // The trackers clear one cycle after start, from a flop, to keep start
  // off their large fan-out. Offers come a half-frame later at the earliest.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_clear <= 1'b0;
    end else begin
      peak_clear <= start & ~running;
    end
  end

  for (genvar root = 0; root < ROOTS; root++) begin : g_root
    cse_pss_peak u_peak (
      .clk            (unit_clk),
      .rst_n          (rst_n),
      .clear          (peak_clear),
      .offer_valid    (offer_valid),
      .offer_position (offer_position),
      .offer_exponent (offer_exponent),
      .offer_mantissa (offer_mantissas[10*root +: 10]),
      .entries        (candidates[112*root +: 112]),
      .busy           (peak_busy[root])
    );
  end

  // Schedule checks
  request_in_time : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) request_valid |-> request_taken);
  result_in_time : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) track_delay[3] |-> result_valid);

endmodule
