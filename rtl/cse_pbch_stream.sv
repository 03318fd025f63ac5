// PBCH soft-bit streams
//
// Due streams wait in a four-entry queue in frame order. The head stream
// asks for its announcement while the Gold generator winds 1600 steps on,
// then reads two ring words per beat, scales, clamps and descrambles their
// LLRs into the beat buffer, and the port registers take the buffer under
// sb_ready. A claim of a slot drops the waiting streams that read it, and
// the running one goes on with zero LLRs.
module cse_pbch_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic [2:0]  stream_shift,
  input  logic [1:0]  ports_used,
  input  logic        push_valid,
  input  logic [9:0]  push_first,
  input  logic        claim_valid,
  input  logic [9:0]  claim_frame,
  output logic        claim_busy,
  input  logic        hold,
  output logic        reads_idle,
  output logic        rd_valid,
  output logic        rd_ring,
  output logic [8:0]  rd_addr,
  input  logic        rd_ready,
  input  logic        rd_data_valid,
  input  logic [63:0] rd_data,
  output logic        gold_load,
  output logic        gold_advance,
  input  logic [7:0]  gold_bits,
  output logic        announce_valid,
  output logic [11:0] announce,
  input  logic        announce_ready,
  output logic        error_valid,
  output logic [2:0]  error_code,
  output logic [9:0]  error_frame,
  output logic        busy,
  output logic        sb_valid,
  output logic [63:0] sb_data,
  input  logic        sb_ready
);

  localparam logic [2:0] OVERRUN = 3'd5;
  localparam logic [2:0] CUT     = 3'd6;
  localparam int         BEATS   = 240;
  localparam int         WIND    = 200;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_FIRST,
    READ_SECOND,
    READ_WAIT
  } read_state_t;

  logic [3:0]  queue_valid;
  logic [9:0]  queue_first [4];
  logic [3:0]  queue_kept;
  logic [3:0]  queue_shift;
  logic        queue_hole;
  logic        pop;

  logic        active;
  logic        announced;
  logic        cut;
  logic [9:0]  first;
  logic [7:0]  wind_count;
  logic        wound;
  logic [7:0]  beat_count;
  logic [1:0]  frame_offset;
  logic [5:0]  beat_in_frame;
  logic        reading;

  read_state_t read_state;
  logic        second_word;
  logic [2:0]  read_frame;
  logic [8:0]  slot_base;
  logic [8:0]  row_address;
  logic        beat_start;
  logic        beat_done;
  logic        zero_beat;

  logic        buf_valid;
  logic [63:0] buf_data;
  logic signed [15:0] lane_scaled [4];
  logic signed [7:0]  lane_clamped [4];
  logic [3:0]  lane_flip;
  logic [31:0] lanes_out;
  logic        port_load;

  logic [4:0]  kill_mask;
  logic [4:0]  kill_now;
  logic [4:0]  kill_first;
  logic        cut_now;

  function automatic logic needs(input logic [9:0] stream_first, input logic [9:0] frame);
    logic [9:0] distance;
    distance = frame - stream_first;
    return distance < 10'd4;
  endfunction

  // Claims
  assign reading = active && !cut && (beat_count < 8'(BEATS));
  assign kill_now[0] = claim_valid && reading && needs(first, claim_frame);
  for (genvar entry = 0; entry < 4; entry++) begin : g_kill
    assign kill_now[entry + 1] = claim_valid && queue_valid[entry] && needs(queue_first[entry], claim_frame);
  end
  assign cut_now    = kill_now[0] || (abort && active);
  assign claim_busy = |kill_mask;

  // Lowest pending error first
  always_comb begin
    kill_first = '0;
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      if (kill_mask[bit_index]) begin
        kill_first = 5'(1 << bit_index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kill_mask   <= '0;
      error_valid <= 1'b0;
      error_code  <= 3'd0;
      error_frame <= 10'd0;
    end else begin
      error_valid <= 1'b0;
      if (start || abort) begin
        kill_mask <= '0;
      end else if (claim_valid) begin
        kill_mask <= kill_now;
      end else if (claim_busy) begin
        kill_mask   <= kill_mask & ~kill_first;
        error_valid <= 1'b1;
        error_code  <= kill_first[0] ? CUT : OVERRUN;
        error_frame <= first;
        for (int entry = 0; entry < 4; entry++) begin
          if (kill_first[entry + 1]) begin
            error_frame <= queue_first[entry];
          end
        end
      end else if (push_valid && queue_valid[3]) begin
        error_valid <= 1'b1;
        error_code  <= OVERRUN;
        error_frame <= push_first;
      end
    end
  end

  // Queue, compacted towards entry 0 one step a cycle
  assign pop = !active && queue_valid[0] && !claim_busy && !claim_valid && !start && !abort;
  assign queue_kept = queue_valid & ~kill_now[4:1] & ~{3'b000, pop};

  always_comb begin
    queue_hole = 1'b0;
    for (int entry = 0; entry < 4; entry++) begin
      queue_hole = queue_hole || !queue_kept[entry];
      queue_shift[entry] = !claim_busy && !claim_valid && queue_hole;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else if (start || abort) begin
      queue_valid <= '0;
    end else begin
      for (int entry = 0; entry < 3; entry++) begin
        queue_valid[entry] <= queue_shift[entry] ? queue_kept[entry + 1] : queue_kept[entry];
      end
      queue_valid[3] <= queue_shift[3] ? 1'b0 : queue_kept[3];
      if (push_valid && !queue_valid[3]) begin
        queue_valid[3] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (queue_shift[entry]) begin
        queue_first[entry] <= queue_first[entry + 1];
      end
    end
    if (push_valid && !queue_valid[3]) begin
      queue_first[3] <= push_first;
    end
  end

  // Running stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      announced <= 1'b0;
      cut       <= 1'b0;
      first     <= 10'd0;
    end else if (start) begin
      active    <= 1'b0;
      announced <= 1'b0;
      cut       <= 1'b0;
    end else if (pop) begin
      active    <= 1'b1;
      announced <= 1'b0;
      cut       <= 1'b0;
      first     <= queue_first[0];
    end else begin
      if (announce_ready) begin
        announced <= 1'b1;
      end
      if (cut_now) begin
        cut <= 1'b1;
      end
      if (active && beat_count == 8'(BEATS) && !buf_valid) begin
        active <= 1'b0;
      end
    end
  end

  assign announce_valid = active && !announced;
  assign announce       = {ports_used, first};

  // The generator winds from c_init to c(0) while the announcement waits.
  assign gold_load    = pop;
  assign wound        = wind_count == 8'(WIND);
  assign gold_advance = (active && !wound) || beat_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wind_count <= 8'd0;
    end else if (pop) begin
      wind_count <= 8'd0;
    end else if (active && !wound) begin
      wind_count <= wind_count + 8'd1;
    end
  end

  // Ring reads, two words a beat
  assign read_frame = first[2:0] + 3'(frame_offset);

  always_comb begin
    case (read_frame[2:1])
      2'd0: slot_base = 9'd0;
      2'd1: slot_base = 9'd120;
      2'd2: slot_base = 9'd240;
      default: slot_base = 9'd360;
    endcase
  end

  assign row_address = slot_base + {2'b00, beat_in_frame, 1'b0};
  assign rd_ring     = read_frame[0];
  assign rd_addr     = (read_state == READ_SECOND) ? row_address + 9'd1 : row_address;
  assign rd_valid    = (read_state == READ_FIRST) || (read_state == READ_SECOND);
  assign reads_idle  = read_state == READ_IDLE;

  assign beat_start = active && announced && wound && !buf_valid && !hold && !claim_busy && !claim_valid
                      && (beat_count < 8'(BEATS)) && (read_state == READ_IDLE);
  assign zero_beat  = beat_start && cut;
  assign beat_done  = (read_state == READ_WAIT) && rd_data_valid && second_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state  <= READ_IDLE;
      second_word <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          second_word <= 1'b0;
          if (beat_start && !cut) begin
            read_state <= READ_FIRST;
          end
        end
        READ_FIRST: begin
          if (rd_ready) begin
            read_state <= READ_SECOND;
          end
        end
        READ_SECOND: begin
          if (rd_data_valid) begin
            second_word <= 1'b1;
          end
          if (rd_ready) begin
            read_state <= READ_WAIT;
          end
        end
        default: begin
          if (rd_data_valid) begin
            second_word <= 1'b1;
          end
          if (beat_done) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count    <= 8'd0;
      frame_offset  <= 2'd0;
      beat_in_frame <= 6'd0;
    end else if (pop) begin
      beat_count    <= 8'd0;
      frame_offset  <= 2'd0;
      beat_in_frame <= 6'd0;
    end else if (beat_done || zero_beat) begin
      beat_count <= beat_count + 8'd1;
      if (beat_in_frame == 6'd59) begin
        beat_in_frame <= 6'd0;
        frame_offset  <= frame_offset + 2'd1;
      end else begin
        beat_in_frame <= beat_in_frame + 6'd1;
      end
    end
  end

  // Scale, clamp and descramble four lanes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_scaled[lane] = $signed(rd_data[16*lane +: 16]) >>> stream_shift;
      if (lane_scaled[lane] > 16'sd127) begin
        lane_clamped[lane] = 8'sd127;
      end else if (lane_scaled[lane] < -16'sd127) begin
        lane_clamped[lane] = -8'sd127;
      end else begin
        lane_clamped[lane] = lane_scaled[lane][7:0];
      end
      lane_flip[lane] = second_word ? gold_bits[4 + lane] : gold_bits[lane];
      lanes_out[8*lane +: 8] = lane_flip[lane] ? -lane_clamped[lane] : lane_clamped[lane];
    end
  end

  // Beat buffer
  assign port_load = sb_ready || !sb_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_valid <= 1'b0;
    end else if (beat_done || zero_beat) begin
      buf_valid <= 1'b1;
    end else if (port_load) begin
      buf_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_data_valid && !second_word && read_state != READ_IDLE) begin
      buf_data[31:0] <= lanes_out;
    end
    if (beat_done) begin
      buf_data[63:32] <= lanes_out;
    end
  end

  // Soft-bit port
  // sb_ready is the load enable itself, so a refused beat stays on the port.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      sb_valid <= 1'b0;
    end else if (port_load) begin
      sb_valid <= buf_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      sb_data <= (cut || cut_now) ? 64'd0 : buf_data;
    end
  end

  assign busy = active || (|queue_valid) || buf_valid || sb_valid;

endmodule
