// Status packet builder
//
// Every source of a packet waits as a pending flag. Between packets the
// highest pending source in the order RESET_DONE, ERROR, REG_VALUE,
// PSS_RESULT, SSS_RESULT, PBCH_STREAM gives the next header, and a packet
// with a payload holds the link until its last beat. The output register
// loads whenever it is empty or st_ready takes its beat, so st_ready reaches
// the load enables through one gate and the next beat is always ready ahead.
module cse_pkt_status #(
  parameter int CORR_LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,

  input  logic [8:1]       error_set,
  input  logic [2:0]       aborted_units,
  input  logic [9:0]       pbch_error_frame,

  input  logic             read_request,
  input  logic [7:0]       read_address,
  input  logic [15:0]      read_value,
  output logic             reg_pending,

  input  logic             pss_result_event,
  input  logic [12*28-1:0] pss_candidates,
  output logic             pss_pending,

  input  logic             sss_result_event,
  input  logic [31:0]      sss_result,
  input  logic [1:0]       sss_nid2,
  output logic             sss_pending,

  input  logic             pbch_announce_valid,
  input  logic [11:0]      pbch_announce,
  output logic             pbch_announce_ready,

  output logic             st_valid,
  output logic [31:0]      st_data,
  input  logic             st_ready
);

  localparam logic [3:0] TYPE_RESET_DONE  = 4'd1;
  localparam logic [3:0] TYPE_PSS_RESULT  = 4'd2;
  localparam logic [3:0] TYPE_SSS_RESULT  = 4'd3;
  localparam logic [3:0] TYPE_PBCH_STREAM = 4'd4;
  localparam logic [3:0] TYPE_ERROR       = 4'd5;
  localparam logic [3:0] TYPE_REG_VALUE   = 4'd6;

  localparam logic [1:0] PAYLOAD_REG = 2'd0;
  localparam logic [1:0] PAYLOAD_PSS = 2'd1;
  localparam logic [1:0] PAYLOAD_SSS = 2'd2;

  localparam logic [3:0] LANES = 4'(CORR_LANES);

  logic        reset_pending;
  logic [8:1]  error_pending;
  logic [2:0]  aborted_detail;
  logic [9:0]  overrun_frame;
  logic [9:0]  cut_frame;
  logic [7:0]  reg_address;
  logic [15:0] reg_value;
  logic        pbch_header_out;

  logic        payload_active;
  logic [1:0]  payload_source;
  logic [3:0]  payload_index;

  // Candidates by payload beat
  logic [27:0] candidate [16];

  for (genvar i = 0; i < 16; i++) begin : g_candidate
    if (i < 12) begin : g_entry
      assign candidate[i] = pss_candidates[28*i +: 28];
    end else begin : g_beyond
      assign candidate[i] = 28'd0;
    end
  end

  // Cell identity
  logic [7:0] sss_group;
  logic [8:0] cell_identity;

  assign sss_group     = sss_result[31:24];
  assign cell_identity = {sss_group, 1'b0} + {1'b0, sss_group} + {7'd0, sss_nid2};

  // Lowest pending error code
  logic [3:0] error_code;
  logic [8:1] error_first;
  logic [9:0] error_detail;

  always_comb begin
    error_code  = 4'd0;
    error_first = 8'd0;
    for (int code = 8; code >= 1; code--) begin
      if (error_pending[code]) begin
        error_code  = 4'(code);
        error_first = 8'd0;
        error_first[code] = 1'b1;
      end
    end
  end

  always_comb begin
    case (error_code)
      4'd5:    error_detail = overrun_frame;
      4'd6:    error_detail = cut_frame;
      4'd8:    error_detail = {7'd0, aborted_detail};
      default: error_detail = 10'd0;
    endcase
  end

  // Next beat
  logic        pbch_waiting;
  logic        payload_last;
  logic        next_valid;
  logic [31:0] next_data;
  logic        select_reset;
  logic        select_error;
  logic        select_reg;
  logic        select_pss;
  logic        select_sss;
  logic        select_pbch;

  assign pbch_waiting = pbch_announce_valid && !pbch_header_out && !pbch_announce_ready;
  assign payload_last = (payload_source != PAYLOAD_PSS) || (payload_index == 4'd11);

  always_comb begin
    next_valid   = 1'b1;
    next_data    = 32'd0;
    select_reset = 1'b0;
    select_error = 1'b0;
    select_reg   = 1'b0;
    select_pss   = 1'b0;
    select_sss   = 1'b0;
    select_pbch  = 1'b0;

    if (payload_active) begin
      case (payload_source)
        PAYLOAD_PSS: next_data = {payload_index, candidate[payload_index]};
        PAYLOAD_SSS: next_data = sss_result;
        default:     next_data = {16'd0, reg_value};
      endcase
    end else if (reset_pending) begin
      select_reset = 1'b1;
      next_data    = {TYPE_RESET_DONE, 4'd0, 20'd0, LANES};
    end else if (|error_pending) begin
      select_error = 1'b1;
      next_data    = {TYPE_ERROR, 4'd0, 4'd0, error_code, 6'd0, error_detail};
    end else if (reg_pending) begin
      select_reg = 1'b1;
      next_data  = {TYPE_REG_VALUE, 4'd1, 16'd0, reg_address};
    end else if (pss_pending) begin
      select_pss = 1'b1;
      next_data  = {TYPE_PSS_RESULT, 4'd12, 24'd0};
    end else if (sss_pending) begin
      select_sss = 1'b1;
      next_data  = {TYPE_SSS_RESULT, 4'd1, 15'd0, cell_identity};
    end else if (pbch_waiting) begin
      select_pbch = 1'b1;
      next_data   = {TYPE_PBCH_STREAM, 4'd0, 12'd0, pbch_announce};
    end else begin
      next_valid = 1'b0;
    end
  end

  // Output register
  logic st_load;
  logic beat_loaded;
  logic header_taken;

  assign st_load     = st_ready || !st_valid;
  assign beat_loaded = st_load && next_valid;
  assign header_taken = st_valid && st_ready && pbch_header_out;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      st_valid <= 1'b0;
    end else if (st_load) begin
      st_valid <= next_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_data <= 32'd0;
    end else if (beat_loaded) begin
      st_data <= next_data;
    end
  end

  // Packet in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_active <= 1'b0;
      payload_source <= PAYLOAD_REG;
      payload_index  <= 4'd0;
    end else if (beat_loaded) begin
      if (payload_active) begin
        payload_active <= !payload_last;
        payload_index  <= payload_index + 4'd1;
      end else begin
        payload_active <= select_reg || select_pss || select_sss;
        payload_index  <= 4'd0;
        if (select_pss) begin
          payload_source <= PAYLOAD_PSS;
        end else if (select_sss) begin
          payload_source <= PAYLOAD_SSS;
        end else begin
          payload_source <= PAYLOAD_REG;
        end
      end
    end
  end

  // Result flags
  logic last_loaded;

  assign last_loaded = beat_loaded && payload_active && payload_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
      reg_pending   <= 1'b0;
      pss_pending   <= 1'b0;
      sss_pending   <= 1'b0;
    end else begin
      if (beat_loaded && select_reset) begin
        reset_pending <= 1'b0;
      end

      if (read_request) begin
        reg_pending <= 1'b1;
      end else if (last_loaded && (payload_source == PAYLOAD_REG)) begin
        reg_pending <= 1'b0;
      end

      if (pss_result_event) begin
        pss_pending <= 1'b1;
      end else if (last_loaded && (payload_source == PAYLOAD_PSS)) begin
        pss_pending <= 1'b0;
      end

      if (sss_result_event) begin
        sss_pending <= 1'b1;
      end else if (last_loaded && (payload_source == PAYLOAD_SSS)) begin
        sss_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      reg_address <= read_address;
      reg_value   <= read_value;
    end
  end

  // Error on the port
  // An ERROR header that is loading or waits in the output register still
  // counts as waiting, so a repeat of its code is dropped. An ABORTED that
  // names a unit the header lacks cannot change a beat already offered, so
  // it starts a new packet.
  logic       error_out;
  logic [8:1] error_on_port;
  logic [8:1] error_clear;
  logic [8:1] error_held;
  logic [2:0] aborted_offered;
  logic [8:1] error_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_out <= 1'b0;
    end else if (st_load) begin
      error_out <= next_valid && select_error;
    end
  end

  always_comb begin
    error_on_port = 8'd0;
    for (int code = 1; code <= 8; code++) begin
      error_on_port[code] = error_out && (st_data[19:16] == 4'(code));
    end
  end

  assign error_clear     = (beat_loaded && select_error) ? error_first : 8'd0;
  assign error_held      = error_pending & ~error_clear;
  assign aborted_offered = error_clear[8] ? aborted_detail : st_data[2:0];

  assign error_new[7:1] = error_set[7:1] & ~error_on_port[7:1] & ~error_clear[7:1];
  assign error_new[8]   = error_set[8] && !((error_on_port[8] || error_clear[8])
                                            && ((aborted_units & ~aborted_offered) == 3'd0));

  // Error flags

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending  <= 8'd0;
      aborted_detail <= 3'd0;
      overrun_frame  <= 10'd0;
      cut_frame      <= 10'd0;
    end else begin
      error_pending <= error_new | error_held;

      if (error_new[5] && !error_held[5]) begin
        overrun_frame <= pbch_error_frame;
      end

      if (error_new[6] && !error_held[6]) begin
        cut_frame <= pbch_error_frame;
      end

      if (error_new[8]) begin
        aborted_detail <= error_held[8] ? (aborted_detail | aborted_units) : aborted_units;
      end
    end
  end

  // PBCH announcement
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pbch_header_out     <= 1'b0;
      pbch_announce_ready <= 1'b0;
    end else begin
      pbch_announce_ready <= header_taken;
      if (beat_loaded && select_pbch) begin
        pbch_header_out <= 1'b1;
      end else if (header_taken) begin
        pbch_header_out <= 1'b0;
      end
    end
  end

endmodule
