// Testbench stand-in for the PBCH combiner, driven by the packet control testbench
module tb_pbch_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic [8:0]  cell_id,
  input  logic [1:0]  ports_mode,
  input  logic [3:0]  llr_shift,
  input  logic [2:0]  stream_shift,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic        beat_header,
  input  logic [35:0] beat_data,
  input  logic [6:0]  beat_index,
  output logic        running,
  output logic        announce_valid,
  output logic [11:0] announce,
  input  logic        announce_ready,
  output logic        error_valid,
  output logic [2:0]  error_code,
  output logic [9:0]  error_frame
);

  // Testbench controls
  bit        announce_request = 0;
  bit [11:0] announce_value;
  bit        error_request = 0;
  bit [2:0]  error_request_code;
  bit [9:0]  error_request_frame;
  int        abort_delay = 4;
  int        ready_percent = 100;

  // Observations
  int        starts = 0;
  int        aborts = 0;
  int        announcements = 0;
  bit [43:0] received [$];
  logic [8:0] copy_cell_id;
  logic [1:0] copy_ports_mode;
  logic [3:0] copy_llr_shift;
  logic [2:0] copy_stream_shift;

  int        abort_countdown;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running          <= 1'b0;
      beat_ready       <= 1'b0;
      announce_valid   <= 1'b0;
      announce         <= 12'd0;
      error_valid      <= 1'b0;
      error_code       <= 3'd0;
      error_frame      <= 10'd0;
      abort_countdown  = 0;
      announce_request = 0;
      error_request    = 0;
    end else begin
      error_valid <= 1'b0;
      beat_ready  <= $urandom_range(0, 99) < ready_percent;

      if (beat_valid && beat_ready) begin
        if (!running) begin
          $error("pbch stand-in: beat while not running");
        end
        received.push_back({beat_header, beat_data, beat_index});
      end

      if (start) begin
        if (running) begin
          $error("pbch stand-in: start while running");
        end
        starts++;
        running           <= 1'b1;
        copy_cell_id      <= cell_id;
        copy_ports_mode   <= ports_mode;
        copy_llr_shift    <= llr_shift;
        copy_stream_shift <= stream_shift;
      end

      if (abort) begin
        if (!running) begin
          $error("pbch stand-in: abort while not running");
        end
        aborts++;
        abort_countdown = abort_delay;
      end else if (abort_countdown > 0) begin
        abort_countdown--;
        if (abort_countdown == 0) begin
          running <= 1'b0;
        end
      end

      // Announcement handshake
      if (announce_ready) begin
        if (!announce_valid) begin
          $error("pbch stand-in: announce_ready without a request");
        end
        announcements++;
        announce_valid <= 1'b0;
      end
      if (announce_request && !announce_valid) begin
        announce_request = 0;
        announce_valid   <= 1'b1;
        announce         <= announce_value;
      end

      if (error_request) begin
        error_request = 0;
        error_valid   <= 1'b1;
        error_code    <= error_request_code;
        error_frame   <= error_request_frame;
      end
    end
  end

endmodule
