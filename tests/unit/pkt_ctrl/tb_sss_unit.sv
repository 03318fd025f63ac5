// Testbench stand-in for the SSS detector, driven by the packet control testbench
module tb_sss_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic [1:0]  nid2,
  input  logic [7:0]  frames,
  input  logic [3:0]  shift,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic        beat_header,
  input  logic [35:0] beat_data,
  input  logic [6:0]  beat_index,
  output logic        running,
  output logic        done,
  output logic [31:0] result
);

  // Testbench controls
  bit        finish_request = 0;
  bit [31:0] finish_result;
  int        abort_delay = 2;
  int        ready_percent = 100;

  // Observations
  int        starts = 0;
  int        aborts = 0;
  bit [43:0] received [$];
  logic [1:0] copy_nid2;
  logic [7:0] copy_frames;
  logic [3:0] copy_shift;

  int        abort_countdown;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running         <= 1'b0;
      done            <= 1'b0;
      result          <= 32'd0;
      beat_ready      <= 1'b0;
      abort_countdown = 0;
      finish_request  = 0;
    end else begin
      done       <= 1'b0;
      beat_ready <= $urandom_range(0, 99) < ready_percent;

      if (beat_valid && beat_ready) begin
        if (!running) begin
          $error("sss stand-in: beat while not running");
        end
        received.push_back({beat_header, beat_data, beat_index});
      end

      if (start) begin
        if (running) begin
          $error("sss stand-in: start while running");
        end
        starts++;
        running     <= 1'b1;
        copy_nid2   <= nid2;
        copy_frames <= frames;
        copy_shift  <= shift;
        result      <= $urandom;
      end

      if (abort) begin
        if (!running) begin
          $error("sss stand-in: abort while not running");
        end
        aborts++;
        abort_countdown = abort_delay;
      end else if (abort_countdown > 0) begin
        abort_countdown--;
        if (abort_countdown == 0) begin
          running <= 1'b0;
        end
      end

      if (finish_request) begin
        finish_request = 0;
        if (running && abort_countdown == 0) begin
          done    <= 1'b1;
          running <= 1'b0;
          result  <= finish_result;
        end
      end
    end
  end

endmodule
