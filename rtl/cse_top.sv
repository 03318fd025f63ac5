// Figurine-CSE, the LTE-M cell search engine
module cse_top #(
  parameter int CORR_LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rf_clk,
  input  logic        rf_rst_n,

  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_valid,

  input  logic        re_valid,
  input  logic [39:0] re_data,
  output logic        re_ready,

  output logic        st_valid,
  output logic [31:0] st_data,
  input  logic        st_ready,

  output logic        sb_valid,
  output logic [63:0] sb_data,
  input  logic        sb_ready,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en
);

  // Clock roots
  logic clk;
  logic rf_root_clk;

  cse_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (clk)
  );

  cse_clock_mux u_rf_clock_mux (
    .func_clk  (rf_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (rf_root_clk)
  );

  // Resets
  logic port_rst_n;
  logic rst_n;
  logic rf_port_rst_n;
  logic rf_logic_rst_n;

  cse_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset_sync (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (port_rst_n),
    .logic_rst_n (rst_n)
  );

  cse_reset_sync #(.ASYNC_ASSERT(1'b1)) u_rf_reset_sync (
    .clk         (rf_root_clk),
    .rst_n       (rf_rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (rf_port_rst_n),
    .logic_rst_n (rf_logic_rst_n)
  );

  // Sample crossing
  logic        pss_running;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        rf_in_reset;

  cse_sample_cdc u_sample_cdc (
    .rf_clk       (rf_root_clk),
    .rf_rst_n     (rf_logic_rst_n),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_valid    (smp_valid),
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (pss_running),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .rf_in_reset  (rf_in_reset)
  );

  // Packet control
  logic        pss_start;
  logic        pss_abort;
  logic [15:0] cfg_nco_freq;
  logic [7:0]  cfg_pss_halfframes;
  logic [4:0]  cfg_pss_shift;
  logic        pss_done;
  logic        pss_stopped;
  logic [12*28-1:0] pss_candidates;
  logic [7:0]  pss_sample_cycles;

  logic        sss_start;
  logic        sss_abort;
  logic [1:0]  cfg_sss_nid2;
  logic [7:0]  cfg_sss_frames;
  logic [3:0]  cfg_sss_shift;
  logic        sss_running;
  logic        sss_done;
  logic [31:0] sss_result;

  logic        pbch_start;
  logic        pbch_abort;
  logic [8:0]  cfg_cell_id;
  logic [1:0]  cfg_pbch_ports;
  logic [3:0]  cfg_llr_shift;
  logic [2:0]  cfg_stream_shift;
  logic        pbch_running;
  logic        pbch_announce_valid;
  logic [11:0] pbch_announce;
  logic        pbch_announce_ready;
  logic        pbch_error_valid;
  logic [2:0]  pbch_error_code;
  logic [9:0]  pbch_error_frame;
  logic [15:0] pbch_fold_cycles;

  logic        sss_beat_valid;
  logic        sss_beat_ready;
  logic        pbch_beat_valid;
  logic        pbch_beat_ready;
  logic        beat_header;
  logic [35:0] beat_data;
  logic [6:0]  beat_index;

  cse_pkt_ctrl #(.CORR_LANES(CORR_LANES)) u_pkt_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .port_rst_n          (port_rst_n),
    .re_valid            (re_valid),
    .re_data             (re_data),
    .re_ready            (re_ready),
    .st_valid            (st_valid),
    .st_data             (st_data),
    .st_ready            (st_ready),
    .pss_start           (pss_start),
    .pss_abort           (pss_abort),
    .cfg_nco_freq        (cfg_nco_freq),
    .cfg_pss_halfframes  (cfg_pss_halfframes),
    .cfg_pss_shift       (cfg_pss_shift),
    .pss_running         (pss_running),
    .pss_done            (pss_done),
    .pss_stopped         (pss_stopped),
    .pss_candidates      (pss_candidates),
    .pss_sample_cycles   (pss_sample_cycles),
    .rf_in_reset         (rf_in_reset),
    .sss_start           (sss_start),
    .sss_abort           (sss_abort),
    .cfg_sss_nid2        (cfg_sss_nid2),
    .cfg_sss_frames      (cfg_sss_frames),
    .cfg_sss_shift       (cfg_sss_shift),
    .sss_running         (sss_running),
    .sss_done            (sss_done),
    .sss_result          (sss_result),
    .pbch_start          (pbch_start),
    .pbch_abort          (pbch_abort),
    .cfg_cell_id         (cfg_cell_id),
    .cfg_pbch_ports      (cfg_pbch_ports),
    .cfg_llr_shift       (cfg_llr_shift),
    .cfg_stream_shift    (cfg_stream_shift),
    .pbch_running        (pbch_running),
    .pbch_announce_valid (pbch_announce_valid),
    .pbch_announce       (pbch_announce),
    .pbch_announce_ready (pbch_announce_ready),
    .pbch_error_valid    (pbch_error_valid),
    .pbch_error_code     (pbch_error_code),
    .pbch_error_frame    (pbch_error_frame),
    .pbch_fold_cycles    (pbch_fold_cycles),
    .sss_beat_valid      (sss_beat_valid),
    .sss_beat_ready      (sss_beat_ready),
    .pbch_beat_valid     (pbch_beat_valid),
    .pbch_beat_ready     (pbch_beat_ready),
    .beat_header         (beat_header),
    .beat_data           (beat_data),
    .beat_index          (beat_index)
  );

  // PSS chain
  logic        dec_valid;
  logic [11:0] dec_i;
  logic [11:0] dec_q;
  logic        energy_valid;
  logic [3*24-1:0] energy;

  cse_front_end u_front_end (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .clear        (pss_start),
    .nco_freq     (cfg_nco_freq),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .dec_valid    (dec_valid),
    .dec_i        (dec_i),
    .dec_q        (dec_q)
  );

  cse_pss_corr #(.CORR_LANES(CORR_LANES)) u_pss_corr (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .clear         (pss_start),
    .dec_valid     (dec_valid),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .energy_valid  (energy_valid),
    .energy        (energy),
    .sample_cycles (pss_sample_cycles)
  );

  cse_pss_accum u_pss_accum (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .start        (pss_start),
    .half_frames  (cfg_pss_halfframes),
    .shift        (cfg_pss_shift),
    .abort        (pss_abort),
    .energy_valid (energy_valid),
    .energy       (energy),
    .running      (pss_running),
    .done         (pss_done),
    .stopped      (pss_stopped),
    .candidates   (pss_candidates)
  );

  // SSS detector
  cse_sss u_sss (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .start       (sss_start),
    .abort       (sss_abort),
    .nid2        (cfg_sss_nid2),
    .frames      (cfg_sss_frames),
    .shift       (cfg_sss_shift),
    .beat_valid  (sss_beat_valid),
    .beat_ready  (sss_beat_ready),
    .beat_header (beat_header),
    .beat_data   (beat_data),
    .beat_index  (beat_index),
    .running     (sss_running),
    .done        (sss_done),
    .result      (sss_result)
  );

  // PBCH combiner
  cse_pbch u_pbch (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .test_enable     (scan_en),
    .start           (pbch_start),
    .abort           (pbch_abort),
    .cell_id         (cfg_cell_id),
    .ports_mode      (cfg_pbch_ports),
    .llr_shift       (cfg_llr_shift),
    .stream_shift    (cfg_stream_shift),
    .beat_valid      (pbch_beat_valid),
    .beat_ready      (pbch_beat_ready),
    .beat_header     (beat_header),
    .beat_data       (beat_data),
    .beat_index      (beat_index),
    .running         (pbch_running),
    .announce_valid  (pbch_announce_valid),
    .announce        (pbch_announce),
    .announce_ready  (pbch_announce_ready),
    .error_valid     (pbch_error_valid),
    .error_code      (pbch_error_code),
    .error_frame     (pbch_error_frame),
    .fold_cycles     (pbch_fold_cycles),
    .sb_valid        (sb_valid),
    .sb_data         (sb_data),
    .sb_ready        (sb_ready)
  );

endmodule
