// The sample crossing moves the 1.92 Msps samples from rf_clk into the core
// clock through an 8-entry FIFO of flops. Only the Gray-coded write pointer
// crosses, and the core reads an entry whenever the synchronized pointer
// differs from its own, delivering it only while enable is 1. Each side holds
// its pointer at zero until the core_live and rf_ack handshake shows that
// both sides have left reset.
module cse_sample_cdc (
  input  logic        rf_clk,
  input  logic        rf_rst_n,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_valid,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic        rf_in_reset
);

  // Port registers and hold chain
  // None of these has a reset, so that a sample taken in the first rf_clk
  // cycle after the port reset rises is still here when the write side
  // leaves its reset three edges later.
  logic [11:0] port_i;
  logic [11:0] port_q;
  logic        port_valid;
  logic [11:0] hold_i;
  logic [11:0] hold_q;
  logic        hold_valid;
  logic [11:0] write_i;
  logic [11:0] write_q;
  logic        write_valid;

  always_ff @(posedge rf_clk) begin
    port_i      <= smp_i;
    port_q      <= smp_q;
    port_valid  <= smp_valid;
    hold_i      <= port_i;
    hold_q      <= port_q;
    hold_valid  <= port_valid;
    write_i     <= hold_i;
    write_q     <= hold_q;
    write_valid <= hold_valid;
  end

  // Reset flags
  logic core_live;
  logic core_live_rf;
  logic rf_ack;
  logic rf_ack_core;
  logic rf_live;
  logic rf_live_core;

  cse_sync #(.RESET_VALUE(1'b1)) u_core_live_sync (
    .clk   (rf_clk),
    .rst_n (rf_rst_n),
    .d     (core_live),
    .q     (core_live_rf)
  );

  always_ff @(posedge rf_clk or negedge rf_rst_n) begin
    if (!rf_rst_n) begin
      rf_ack  <= 1'b0;
      rf_live <= 1'b0;
    end else begin
      rf_ack  <= core_live_rf;
      rf_live <= 1'b1;
    end
  end

  // Write side
  logic [3:0]  write_bin;
  logic [3:0]  write_bin_next;
  logic [3:0]  write_gray;
  logic [11:0] entry_i [8];
  logic [11:0] entry_q [8];
  logic        write_enable;

  assign write_enable   = write_valid & core_live_rf;
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge rf_clk or negedge rf_rst_n) begin
    if (!rf_rst_n) begin
      write_bin  <= 4'd0;
      write_gray <= 4'd0;
    end else if (!core_live_rf) begin
      write_bin  <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_valid) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge rf_clk) begin
    if (write_enable) begin
      entry_i[write_bin[2:0]] <= write_i;
      entry_q[write_bin[2:0]] <= write_q;
    end
  end

  // Flags into the core domain
  cse_sync #(.RESET_VALUE(1'b1)) u_rf_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rf_ack),
    .q     (rf_ack_core)
  );

  cse_sync #(.RESET_VALUE(1'b1)) u_rf_live_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rf_live),
    .q     (rf_live_core)
  );

  assign rf_in_reset = ~rf_live_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_live <= 1'b0;
    end else if (!rf_ack_core) begin
      core_live <= 1'b1;
    end
  end

  // Write pointer into the core domain
  // The extra flop after the synchronizers makes the pointer arrive no
  // earlier than rf_ack, so the jump to zero of an rf reset is never read.
  logic [3:0] write_sync;
  logic [3:0] write_seen;

  for (genvar b = 0; b < 4; b++) begin : g_write_sync
    cse_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[b]),
      .q     (write_sync[b])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 4'd0;
    end else begin
      write_seen <= write_sync;
    end
  end

  // Read side
  logic [3:0] read_bin;
  logic [3:0] read_bin_next;
  logic [3:0] read_gray;
  logic       reading;
  logic       read;

  assign reading       = core_live & rf_ack_core;
  assign read          = reading & (read_gray != write_seen);
  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin     <= 4'd0;
      read_gray    <= 4'd0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= read & enable;
      if (!reading) begin
        read_bin  <= 4'd0;
        read_gray <= 4'd0;
      end else if (read) begin
        read_bin  <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      sample_i <= entry_i[read_bin[2:0]];
      sample_q <= entry_q[read_bin[2:0]];
    end
  end

endmodule
