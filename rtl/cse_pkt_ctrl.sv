// Packet control: RE link parser, configuration registers and search sequencer
//
// Beats leave the RE link skid buffer in order, at most one a cycle. A symbol
// header picks the unit for itself and its 72 REs, and those beats go out
// through one beat register with its own valid/ready handshake. Config beats
// write the registers, commands pulse the units' start and abort, and every
// result and error is handed to the status packet builder.
module cse_pkt_ctrl #(
  parameter int CORR_LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,

  input  logic             re_valid,
  input  logic [39:0]      re_data,
  output logic             re_ready,

  output logic             st_valid,
  output logic [31:0]      st_data,
  input  logic             st_ready,

  output logic             pss_start,
  output logic             pss_abort,
  output logic [15:0]      cfg_nco_freq,
  output logic [7:0]       cfg_pss_halfframes,
  output logic [4:0]       cfg_pss_shift,
  input  logic             pss_running,
  input  logic             pss_done,
  input  logic             pss_stopped,
  input  logic [12*28-1:0] pss_candidates,
  input  logic [7:0]       pss_sample_cycles,
  input  logic             rf_in_reset,

  output logic             sss_start,
  output logic             sss_abort,
  output logic [1:0]       cfg_sss_nid2,
  output logic [7:0]       cfg_sss_frames,
  output logic [3:0]       cfg_sss_shift,
  input  logic             sss_running,
  input  logic             sss_done,
  input  logic [31:0]      sss_result,

  output logic             pbch_start,
  output logic             pbch_abort,
  output logic [8:0]       cfg_cell_id,
  output logic [1:0]       cfg_pbch_ports,
  output logic [3:0]       cfg_llr_shift,
  output logic [2:0]       cfg_stream_shift,
  input  logic             pbch_running,
  input  logic             pbch_announce_valid,
  input  logic [11:0]      pbch_announce,
  output logic             pbch_announce_ready,
  input  logic             pbch_error_valid,
  input  logic [2:0]       pbch_error_code,
  input  logic [9:0]       pbch_error_frame,
  input  logic [15:0]      pbch_fold_cycles,

  output logic             sss_beat_valid,
  input  logic             sss_beat_ready,
  output logic             pbch_beat_valid,
  input  logic             pbch_beat_ready,
  output logic             beat_header,
  output logic [35:0]      beat_data,
  output logic [6:0]       beat_index
);

  localparam logic [3:0] KIND_IDLE    = 4'd0;
  localparam logic [3:0] KIND_HEADER  = 4'd1;
  localparam logic [3:0] KIND_RE      = 4'd2;
  localparam logic [3:0] KIND_CONFIG  = 4'd3;
  localparam logic [3:0] KIND_COMMAND = 4'd4;

  localparam logic [3:0] OP_START_PSS  = 4'd1;
  localparam logic [3:0] OP_START_SSS  = 4'd2;
  localparam logic [3:0] OP_START_PBCH = 4'd3;
  localparam logic [3:0] OP_ABORT      = 4'd4;
  localparam logic [3:0] OP_READ       = 4'd5;

  localparam logic [3:0] LANES = 4'(CORR_LANES);

  // An abort ends a search some cycles later. Until the unit's running flag
  // falls it counts as stopping, so it gets no second abort, no second
  // ABORTED or SAMPLE_GAP, and no result packet.
  logic pss_stopping;
  logic sss_stopping;
  logic pbch_stopping;

  // RE link input
  logic        head_valid;
  logic [39:0] head_data;
  logic        head_pop;

  cse_pkt_re_skid u_re_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .re_valid   (re_valid),
    .re_data    (re_data),
    .re_ready   (re_ready),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop)
  );

  // Beat fields
  logic [3:0]  kind;
  logic        kind_idle;
  logic        kind_header;
  logic        kind_re;
  logic        kind_config;
  logic        kind_command;
  logic        kind_unknown;
  logic [2:0]  header_type;
  logic [7:0]  config_address;
  logic [15:0] config_value;
  logic [3:0]  opcode;
  logic [7:0]  read_address;

  assign kind           = head_data[39:36];
  assign kind_idle      = kind == KIND_IDLE;
  assign kind_header    = kind == KIND_HEADER;
  assign kind_re        = kind == KIND_RE;
  assign kind_config    = kind == KIND_CONFIG;
  assign kind_command   = kind == KIND_COMMAND;
  assign kind_unknown   = kind > KIND_COMMAND;
  assign header_type    = head_data[34:32];
  assign config_address = head_data[35:28];
  assign config_value   = head_data[15:0];
  assign opcode         = head_data[35:32];
  assign read_address   = head_data[31:24];

  // Unit state
  logic pss_active;
  logic sss_active;
  logic pbch_active;
  logic pss_busy;
  logic sss_busy;
  logic pbch_busy;
  logic pss_pending;
  logic sss_pending;
  logic reg_pending;
  logic pulse_out;

  assign pss_active  = (pss_running && !pss_stopping) || pss_start;
  assign sss_active  = (sss_running && !sss_stopping) || sss_start;
  assign pbch_active = (pbch_running && !pbch_stopping) || pbch_start;

  assign pss_busy  = pss_running || pss_start;
  assign sss_busy  = sss_running || sss_start;
  assign pbch_busy = pbch_running || pbch_start;

  assign pulse_out = pss_start || sss_start || pbch_start || pss_abort || sss_abort || pbch_abort;

  // Symbol routing
  logic       symbol_open;
  logic [6:0] re_index;
  logic       symbol_to_sss;
  logic       symbol_to_pbch;
  logic       header_to_sss;
  logic       header_to_pbch;
  logic       forward;
  logic       symbol_break;

  assign header_to_sss  = ((header_type == 3'd1) || (header_type == 3'd2)) && sss_active;
  assign header_to_pbch = (header_type == 3'd3) && pbch_active;
  assign forward        = (kind_header && (header_to_sss || header_to_pbch))
                       || (kind_re && symbol_open && (symbol_to_sss || symbol_to_pbch));
  assign symbol_break   = symbol_open && !kind_idle && !kind_re;

  // Beat register
  logic out_valid;
  logic out_to_sss;
  logic out_taken;
  logic out_free;

  assign sss_beat_valid  = out_valid && out_to_sss && sss_running;
  assign pbch_beat_valid = out_valid && !out_to_sss && pbch_running;

  // A beat whose unit has stopped running is dropped rather than left waiting.
  assign out_taken = out_valid && (out_to_sss ? (sss_beat_ready || !sss_running)
                                              : (pbch_beat_ready || !pbch_running));
  assign out_free  = !out_valid || out_taken;

  // Pop
  // A START waits on the link while its unit's result packet is still to be
  // sent, because the packet reads the unit's result bus, which the start
  // clears. A READ waits for the previous REG_VALUE in the same way.
  logic result_wait;
  logic command_wait;

  assign result_wait  = ((opcode == OP_START_PSS) && (pss_done || pss_pending))
                     || ((opcode == OP_START_SSS) && (sss_done || sss_pending))
                     || ((opcode == OP_READ) && reg_pending);
  assign command_wait = kind_command && (pulse_out || result_wait);
  assign head_pop     = head_valid && !(forward && !out_free) && !command_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_open    <= 1'b0;
      re_index       <= 7'd0;
      symbol_to_sss  <= 1'b0;
      symbol_to_pbch <= 1'b0;
    end else if (head_pop) begin
      if (kind_header) begin
        symbol_open    <= 1'b1;
        re_index       <= 7'd0;
        symbol_to_sss  <= header_to_sss;
        symbol_to_pbch <= header_to_pbch;
      end else if (kind_re && symbol_open) begin
        symbol_open <= re_index != 7'd71;
        re_index    <= re_index + 7'd1;
      end else if (symbol_break) begin
        symbol_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_to_sss  <= 1'b0;
      beat_header <= 1'b0;
      beat_index  <= 7'd0;
    end else if (head_pop && forward) begin
      out_valid   <= 1'b1;
      out_to_sss  <= kind_header ? header_to_sss : symbol_to_sss;
      beat_header <= kind_header;
      beat_index  <= kind_header ? 7'd0 : re_index;
    end else if (out_taken) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop && forward) begin
      beat_data <= kind_header ? head_data[35:0] : {12'd0, head_data[23:0]};
    end
  end

  // Configuration registers
  // A config beat to an address that is neither a register nor read-only is
  // ignored without an error.
  logic config_write;
  logic config_refused;
  logic config_read_only;

  assign config_write     = head_pop && kind_config;
  assign config_read_only = (config_address >= 8'h10) && (config_address <= 8'h13);

  always_comb begin
    case (config_address)
      8'h00:   config_refused = 1'b0;
      8'h01:   config_refused = config_value[7:0] == 8'd0;
      8'h02:   config_refused = config_value[4:0] > 5'd24;
      8'h03:   config_refused = config_value[1:0] == 2'd3;
      8'h04:   config_refused = (config_value[7:0] == 8'd0) || (config_value[7:0] > 8'd128);
      8'h05:   config_refused = 1'b0;
      8'h06:   config_refused = config_value[8:0] > 9'd503;
      8'h07:   config_refused = 1'b0;
      8'h08:   config_refused = 1'b0;
      8'h09:   config_refused = config_value[2:0] > 3'd4;
      default: config_refused = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_nco_freq       <= 16'd0;
      cfg_pss_halfframes <= 8'd1;
      cfg_pss_shift      <= 5'd0;
      cfg_sss_nid2       <= 2'd0;
      cfg_sss_frames     <= 8'd1;
      cfg_sss_shift      <= 4'd0;
      cfg_cell_id        <= 9'd0;
      cfg_pbch_ports     <= 2'd0;
      cfg_llr_shift      <= 4'd0;
      cfg_stream_shift   <= 3'd0;
    end else if (config_write && !config_refused) begin
      case (config_address)
        8'h00:   cfg_nco_freq       <= config_value[15:0];
        8'h01:   cfg_pss_halfframes <= config_value[7:0];
        8'h02:   cfg_pss_shift      <= config_value[4:0];
        8'h03:   cfg_sss_nid2       <= config_value[1:0];
        8'h04:   cfg_sss_frames     <= config_value[7:0];
        8'h05:   cfg_sss_shift      <= config_value[3:0];
        8'h06:   cfg_cell_id        <= config_value[8:0];
        8'h07:   cfg_pbch_ports     <= config_value[1:0];
        8'h08:   cfg_llr_shift      <= config_value[3:0];
        8'h09:   cfg_stream_shift   <= config_value[2:0];
        default: ;
      endcase
    end
  end

  // Register read
  // No register is wider than 16 bits, so bits 23 to 16 of REG_VALUE are
  // added as zeros in the status builder.
  logic [15:0] read_value;

  always_comb begin
    case (read_address)
      8'h00:   read_value = cfg_nco_freq;
      8'h01:   read_value = {8'd0, cfg_pss_halfframes};
      8'h02:   read_value = {11'd0, cfg_pss_shift};
      8'h03:   read_value = {14'd0, cfg_sss_nid2};
      8'h04:   read_value = {8'd0, cfg_sss_frames};
      8'h05:   read_value = {12'd0, cfg_sss_shift};
      8'h06:   read_value = {7'd0, cfg_cell_id};
      8'h07:   read_value = {14'd0, cfg_pbch_ports};
      8'h08:   read_value = {12'd0, cfg_llr_shift};
      8'h09:   read_value = {13'd0, cfg_stream_shift};
      8'h10:   read_value = {12'd0, LANES};
      8'h11:   read_value = {8'd0, pss_sample_cycles};
      8'h12:   read_value = pbch_fold_cycles;
      8'h13:   read_value = {13'd0, pbch_running, sss_running, pss_running};
      default: read_value = 16'd0;
    endcase
  end

  // Commands
  logic       command;
  logic       start_pss_command;
  logic       start_sss_command;
  logic       start_pbch_command;
  logic       abort_command;
  logic       read_request;
  logic       opcode_unknown;
  logic       sample_gap;
  logic [2:0] aborted_units;

  assign command            = head_pop && kind_command;
  assign start_pss_command  = command && (opcode == OP_START_PSS);
  assign start_sss_command  = command && (opcode == OP_START_SSS);
  assign start_pbch_command = command && (opcode == OP_START_PBCH);
  assign abort_command      = command && (opcode == OP_ABORT);
  assign read_request       = command && (opcode == OP_READ);
  assign opcode_unknown     = command && ((opcode == 4'd0) || (opcode > OP_READ));

  // Sample gap
  // The check is on the level of rf_in_reset, so a START_PSS given while the
  // sample side is still in reset is stopped again at once.
  assign sample_gap = rf_in_reset && pss_active;

  assign aborted_units[0] = abort_command && pss_active && !sample_gap;
  assign aborted_units[1] = abort_command && sss_active;
  assign aborted_units[2] = abort_command && pbch_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pss_start  <= 1'b0;
      sss_start  <= 1'b0;
      pbch_start <= 1'b0;
      pss_abort  <= 1'b0;
      sss_abort  <= 1'b0;
      pbch_abort <= 1'b0;
    end else begin
      pss_start  <= start_pss_command && !pss_busy;
      sss_start  <= start_sss_command && !sss_busy;
      pbch_start <= start_pbch_command && !pbch_busy;
      pss_abort  <= aborted_units[0] || sample_gap;
      sss_abort  <= aborted_units[1];
      pbch_abort <= aborted_units[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pss_stopping  <= 1'b0;
      sss_stopping  <= 1'b0;
      pbch_stopping <= 1'b0;
    end else begin
      if (aborted_units[0] || sample_gap) begin
        pss_stopping <= 1'b1;
      end else if (!pss_running && !pss_abort) begin
        pss_stopping <= 1'b0;
      end

      if (aborted_units[1]) begin
        sss_stopping <= 1'b1;
      end else if (!sss_running && !sss_abort) begin
        sss_stopping <= 1'b0;
      end

      if (aborted_units[2]) begin
        pbch_stopping <= 1'b1;
      end else if (!pbch_running && !pbch_abort) begin
        pbch_stopping <= 1'b0;
      end
    end
  end

  // SSS root for the cell identity
  logic [1:0] sss_nid2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sss_nid2 <= 2'd0;
    end else if (start_sss_command && !sss_busy) begin
      sss_nid2 <= cfg_sss_nid2;
    end
  end

  // Results
  // A done that meets the abort of its own unit is ignored, so a unit named
  // in ABORTED or SAMPLE_GAP never sends a result as well.
  logic pss_result_event;
  logic sss_result_event;

  assign pss_result_event = pss_done && !pss_stopping && !aborted_units[0] && !sample_gap;
  assign sss_result_event = sss_done && !sss_stopping && !aborted_units[1];

  // Errors
  logic [8:1] error_set;

  assign error_set[1] = (head_pop && kind_unknown) || opcode_unknown;
  assign error_set[2] = config_write && (config_refused || config_read_only);
  assign error_set[3] = (start_pss_command && pss_busy)
                     || (start_sss_command && sss_busy)
                     || (start_pbch_command && pbch_busy);
  assign error_set[4] = sample_gap;
  assign error_set[5] = pbch_error_valid && (pbch_error_code == 3'd5);
  assign error_set[6] = pbch_error_valid && (pbch_error_code == 3'd6);
  assign error_set[7] = head_pop && (symbol_break || (kind_re && !symbol_open));
  assign error_set[8] = |aborted_units;

  // Status packets
  cse_pkt_status #(.CORR_LANES(CORR_LANES)) u_status (
    .clk                 (clk),
    .rst_n               (rst_n),
    .port_rst_n          (port_rst_n),
    .error_set           (error_set),
    .aborted_units       (aborted_units),
    .pbch_error_frame    (pbch_error_frame),
    .read_request        (read_request),
    .read_address        (read_address),
    .read_value          (read_value),
    .reg_pending         (reg_pending),
    .pss_result_event    (pss_result_event),
    .pss_candidates      (pss_candidates),
    .pss_pending         (pss_pending),
    .sss_result_event    (sss_result_event),
    .sss_result          (sss_result),
    .sss_nid2            (sss_nid2),
    .sss_pending         (sss_pending),
    .pbch_announce_valid (pbch_announce_valid),
    .pbch_announce       (pbch_announce),
    .pbch_announce_ready (pbch_announce_ready),
    .st_valid            (st_valid),
    .st_data             (st_data),
    .st_ready            (st_ready)
  );

endmodule
