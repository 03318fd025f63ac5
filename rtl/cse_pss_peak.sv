// Best four peaks of one PSS root
//
// An offered candidate is compared with the kept entries in one cycle and
// inserted in the next, so a candidate can follow every cycle. While one
// candidate is inserted, the next is compared with the old list and with the
// one being inserted, and its compare results are moved the same way as the
// entries, so the insert stage always sees results for the list it changes.
// Values are compared as a 15-bit key, the place of the leading one above
// the mantissa shifted up to it, which orders exactly as mantissa << exponent.
module cse_pss_peak (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         offer_valid,
  input  logic [12:0]  offer_position,
  input  logic [3:0]   offer_exponent,
  input  logic [9:0]   offer_mantissa,
  output logic [111:0] entries,
  output logic         busy
);

  localparam int RANKS = 4;

  // Kept entries, best first, with every field of an empty slot at zero
  logic [RANKS-1:0] slot_valid;
  logic [12:0]      slot_position [RANKS];
  logic [3:0]       slot_exponent [RANKS];
  logic [9:0]       slot_mantissa [RANKS];
  logic [14:0]      slot_key      [RANKS];

  // Candidate in the insert stage
  logic             held_valid;
  logic [12:0]      held_position;
  logic [3:0]       held_exponent;
  logic [9:0]       held_mantissa;
  logic [14:0]      held_key;
  logic [RANKS-1:0] held_near;
  logic [RANKS-1:0] held_outranked;

  logic             drop;
  logic             change;
  logic [RANKS-1:0] keep;
  logic [2:0]       rank;
  logic [2:0]       target [RANKS];
  logic [RANKS-1:0] source [RANKS];
  logic [RANKS-1:0] source_held;

  logic [RANKS-1:0] next_valid;
  logic [12:0]      next_position [RANKS];
  logic [3:0]       next_exponent [RANKS];
  logic [9:0]       next_mantissa [RANKS];
  logic [14:0]      next_key      [RANKS];

  logic [14:0]      offer_key;
  logic [RANKS-1:0] offer_near;
  logic [RANKS-1:0] offer_outranked;
  logic             offer_near_held;
  logic             offer_outranked_by_held;
  logic [RANKS-1:0] moved_near;
  logic [RANKS-1:0] moved_outranked;

  function automatic logic [14:0] key_of(input logic [3:0] exponent, input logic [9:0] mantissa);
    logic [14:0] key;
    key = '0;
    for (int leading = 0; leading < 10; leading++) begin
      if (mantissa[leading]) begin
        key = {5'(leading) + 5'(exponent), mantissa << (9 - leading)};
      end
    end
    return key;
  endfunction

  // Circular distance of at most two over 4800 positions. The 14-bit
  // difference of two positions is then 0 to 2 or 4798 to 4799, either way.
  function automatic logic is_near(input logic [12:0] first, input logic [12:0] second);
    logic [13:0] difference;
    difference = {1'b0, first} - {1'b0, second};
    case (difference)
      14'd0, 14'd1, 14'd2, 14'd16382, 14'd16383,
      14'd4798, 14'd4799, 14'd11585, 14'd11586: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Insert stage
  // A candidate that is not dropped removes every near entry, all weaker,
  // and takes the place after the kept entries that are at least as strong.
  always_comb begin
    logic [2:0] kept_before;

    drop = (held_key == 15'd0) | (|(held_near & held_outranked));
    change = held_valid & ~drop;
    keep = slot_valid & ~held_near;

    kept_before = 3'd0;
    rank = 3'd0;
    for (int slot = 0; slot < RANKS; slot++) begin
      target[slot] = kept_before + {2'b00, ~held_outranked[slot]};
      kept_before = kept_before + {2'b00, keep[slot]};
      rank = rank + {2'b00, keep[slot] & held_outranked[slot]};
    end

    for (int slot = 0; slot < RANKS; slot++) begin
      for (int old = 0; old < RANKS; old++) begin
        source[slot][old] = change ? (keep[old] && target[old] == 3'(slot)) : (slot == old);
      end
      source_held[slot] = change && rank == 3'(slot);
    end
  end

  always_comb begin
    for (int slot = 0; slot < RANKS; slot++) begin
      next_valid[slot] = (|(source[slot] & slot_valid)) | source_held[slot];
      next_position[slot] = source_held[slot] ? held_position : '0;
      next_exponent[slot] = source_held[slot] ? held_exponent : '0;
      next_mantissa[slot] = source_held[slot] ? held_mantissa : '0;
      next_key[slot] = source_held[slot] ? held_key : '0;
      for (int old = 0; old < RANKS; old++) begin
        if (source[slot][old]) begin
          next_position[slot] = next_position[slot] | slot_position[old];
          next_exponent[slot] = next_exponent[slot] | slot_exponent[old];
          next_mantissa[slot] = next_mantissa[slot] | slot_mantissa[old];
          next_key[slot] = next_key[slot] | slot_key[old];
        end
      end
    end
  end

  // Compare stage
  assign offer_key = key_of(offer_exponent, offer_mantissa);
  assign offer_near_held = is_near(held_position, offer_position);
  assign offer_outranked_by_held = held_key >= offer_key;

  always_comb begin
    for (int slot = 0; slot < RANKS; slot++) begin
      offer_near[slot] = slot_valid[slot] & is_near(slot_position[slot], offer_position);
      offer_outranked[slot] = slot_valid[slot] & (slot_key[slot] >= offer_key);
    end
    for (int slot = 0; slot < RANKS; slot++) begin
      moved_near[slot] = (|(source[slot] & offer_near)) | (source_held[slot] & offer_near_held);
      moved_outranked[slot] = (|(source[slot] & offer_outranked)) | (source_held[slot] & offer_outranked_by_held);
    end
  end

  // Registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      slot_valid <= '0;
      for (int slot = 0; slot < RANKS; slot++) begin
        slot_position[slot] <= '0;
        slot_exponent[slot] <= '0;
        slot_mantissa[slot] <= '0;
        slot_key[slot]      <= '0;
      end
    end else if (clear) begin
      held_valid <= 1'b0;
      slot_valid <= '0;
      for (int slot = 0; slot < RANKS; slot++) begin
        slot_position[slot] <= '0;
        slot_exponent[slot] <= '0;
        slot_mantissa[slot] <= '0;
        slot_key[slot]      <= '0;
      end
    end else begin
      held_valid <= offer_valid;
      if (change) begin
        slot_valid <= next_valid;
        for (int slot = 0; slot < RANKS; slot++) begin
          slot_position[slot] <= next_position[slot];
          slot_exponent[slot] <= next_exponent[slot];
          slot_mantissa[slot] <= next_mantissa[slot];
          slot_key[slot]      <= next_key[slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_valid) begin
      held_position  <= offer_position;
      held_exponent  <= offer_exponent;
      held_mantissa  <= offer_mantissa;
      held_key       <= offer_key;
      held_near      <= moved_near;
      held_outranked <= moved_outranked;
    end
  end

  // Entries as {position, exponent, mantissa, valid}, best first
  always_comb begin
    for (int slot = 0; slot < RANKS; slot++) begin
      entries[28*slot +: 28] = {slot_position[slot], slot_exponent[slot], slot_mantissa[slot], slot_valid[slot]};
    end
  end

  assign busy = offer_valid | held_valid;

endmodule
