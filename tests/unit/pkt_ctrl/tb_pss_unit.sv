// Testbench stand-in for the PSS chain, driven by the packet control testbench
module tb_pss_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             abort,
  input  logic [15:0]      nco_freq,
  input  logic [7:0]       half_frames,
  input  logic [4:0]       shift,
  output logic             running,
  output logic             done,
  output logic             stopped,
  output logic [12*28-1:0] candidates
);

  // Testbench controls
  bit                finish_request = 0;
  bit [12*28-1:0]    finish_candidates;
  int                abort_delay = 3;

  // Observations
  int                starts = 0;
  int                aborts = 0;
  logic [15:0]       copy_nco_freq;
  logic [7:0]        copy_half_frames;
  logic [4:0]        copy_shift;

  int                abort_countdown;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running         <= 1'b0;
      done            <= 1'b0;
      stopped         <= 1'b0;
      candidates      <= '0;
      abort_countdown = 0;
      finish_request  = 0;
    end else begin
      done    <= 1'b0;
      stopped <= 1'b0;

      if (start) begin
        if (running) begin
          $error("pss stand-in: start while running");
        end
        starts++;
        running          <= 1'b1;
        copy_nco_freq    <= nco_freq;
        copy_half_frames <= half_frames;
        copy_shift       <= shift;
        // Candidates are only valid from done, so scramble them here.
        for (int i = 0; i < 12; i++) begin
          candidates[28*i +: 28] <= 28'($urandom);
        end
      end

      if (abort) begin
        if (!running) begin
          $error("pss stand-in: abort while not running");
        end
        aborts++;
        abort_countdown = abort_delay;
      end else if (abort_countdown > 0) begin
        abort_countdown--;
        if (abort_countdown == 0) begin
          running <= 1'b0;
          stopped <= 1'b1;
        end
      end

      if (finish_request) begin
        finish_request = 0;
        if (running) begin
          done       <= 1'b1;
          running    <= 1'b0;
          candidates <= finish_candidates;
        end
      end
    end
  end

endmodule
