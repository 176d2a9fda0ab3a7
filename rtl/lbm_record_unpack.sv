// Record unpack
module lbm_record_unpack
  import lbm_pkg::*;
#(
  parameter int REFILL_CYCLE = 5
)
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               east,
  input  logic               start,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic               quad_done,
  output logic               quad_available,
  output logic [63:0]        arrival_word [DIRECTIONS]
);

  localparam int WAITING = 2;

  // Last segment beat of each quad, west and east halves
  localparam int LAST_BEAT [2][4] = '{'{2, 4, 7, 9}, '{2, 5, 7, 9}};

  function automatic logic [3:0] beat_after(input logic [3:0] beat);
    return (beat == 4'd9) ? 4'd0 : beat + 4'd1;
  endfunction

  // Count the beats taken but not yet unpacked for their last quad
  function automatic logic [3:0] beats_between(input logic [3:0] unpacked, input logic [3:0] arrived);
    return (arrived >= unpacked) ? arrived - unpacked : arrived + 4'd10 - unpacked;
  endfunction

  // Judge the room for a beat two cycles on
  // A beat that arrives two cycles after a high in_ready takes the register
  // of the waiting beat unpacked in its cycle, when the arrival quad opens
  // by then.
  function automatic logic room_ahead(input logic [3:0] unpacked, input logic [3:0] arrived, input logic [1:0] quad,
                                      input logic full, input logic [2:0] held_cycle, input logic side);
    automatic logic [3:0] count = beats_between(unpacked, arrived);
    automatic logic head_stays = unpacked == 4'(LAST_BEAT[side][quad]) && quad != 2'd3;
    return count < 4'(WAITING) || (!full && count != 4'd0 && !head_stays) || held_cycle >= 3'(REFILL_CYCLE - 2);
  endfunction

  logic [BEAT_BITS-1:0] waiting_data [WAITING];
  logic [3:0]  next_beat;
  logic [3:0]  unpack_beat;
  logic [1:0]  fill_quad;
  logic        arrival_full;
  logic [2:0]  hold_cycle;
  logic [3:0]  next_beat_d;
  logic [3:0]  unpack_beat_d;
  logic [1:0]  fill_quad_d;
  logic        arrival_full_d;
  logic [2:0]  hold_cycle_d;
  logic [3:0]  waiting_count;
  logic        take_beat;
  logic        unpack;
  logic        unpack_waiting;
  logic        last_part;
  logic        shared;
  logic [BEAT_BITS-1:0] unpack_data;

  // Unpack the oldest waiting beat, or the arriving one when none waits
  // A shared last beat stays, because the rest of it belongs to the next quad.
  assign waiting_count = beats_between(unpack_beat, next_beat);
  assign take_beat = in_valid;
  assign unpack = !arrival_full && (unpack_waiting || take_beat);
  assign unpack_data = unpack_waiting ? waiting_data[unpack_beat[0]] : in_data;
  assign last_part = unpack_beat == 4'(LAST_BEAT[east][fill_quad]);
  assign shared = last_part && fill_quad != 2'd3;

  assign quad_available = arrival_full;

  // Advance the beat positions and hold the quad through the frame's writes
  always_comb begin
    next_beat_d = take_beat ? beat_after(next_beat) : next_beat;
    unpack_beat_d = (unpack && !shared) ? beat_after(unpack_beat) : unpack_beat;
    fill_quad_d = fill_quad;
    arrival_full_d = arrival_full || (unpack && last_part);
    hold_cycle_d = hold_cycle;
    if (quad_done) begin
      hold_cycle_d = 3'd1;
    end else if (hold_cycle == 3'(REFILL_CYCLE - 1)) begin
      hold_cycle_d = '0;
      arrival_full_d = 1'b0;
      fill_quad_d = fill_quad + 2'd1;
    end else if (hold_cycle != 3'd0) begin
      hold_cycle_d = hold_cycle + 3'd1;
    end
  end

  // Register the state and the room it leaves
  // In_ready leaves a flop, because the top times it as a register output.
  // Unpack_waiting is registered as well, so that the count's comparison
  // stays off the select of the 512-bit unpack data.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      next_beat <= '0;
      unpack_beat <= '0;
      fill_quad <= '0;
      arrival_full <= 1'b0;
      hold_cycle <= '0;
      unpack_waiting <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      next_beat <= next_beat_d;
      unpack_beat <= unpack_beat_d;
      fill_quad <= fill_quad_d;
      arrival_full <= arrival_full_d;
      hold_cycle <= hold_cycle_d;
      unpack_waiting <= beats_between(unpack_beat_d, next_beat_d) != 4'd0;
      in_ready <= room_ahead(unpack_beat_d, next_beat_d, fill_quad_d, arrival_full_d, hold_cycle_d, east);
    end
  end

  // Store the input in the register of the next position's parity
  // A segment has ten beats, so consecutive beats alternate registers across
  // segments too. The register takes in_data in every cycle unless it holds
  // the oldest of two waiting beats, which stays while the arrival quad is
  // full or the beat is shared. In_valid, which arrives late, thus enables
  // none of these registers. Only the positions from the unpacked beat up to
  // the next beat are read, so a value taken without a beat is overwritten
  // by the beat before it is read, and a beat unpacked at once is stored as
  // well and never read.
  logic store_next;

  assign store_next = waiting_count != 4'(WAITING) || (!arrival_full && !shared);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WAITING; slot++) begin
      if (store_next && next_beat[0] == slot[0]) begin
        waiting_data[slot] <= in_data;
      end
    end
  end

  // Place the 16-bit fields of the unpacked beat in the arrival quad
  // The east half starts 32 bytes into its first beat. The fields of the
  // position being unpacked take unpack_data in every cycle while the quad
  // is open, so that in_valid enables none of them either: without a beat
  // they take in_data, and the beat overwrites it before the quad is full,
  // since the position advances only when a beat is unpacked. Of a field's
  // eight picks (half and quad) at most one matches, so they are ORed
  // rather than chained by priority.
  always_ff @(posedge clk) begin
    for (int direction = 0; direction < DIRECTIONS; direction++) begin
      for (int element = 0; element < 4; element++) begin
        automatic logic [15:0] field = '0;
        automatic logic picked = 1'b0;
        for (int half = 0; half < 2; half++) begin
          for (int quad = 0; quad < 4; quad++) begin
            automatic int position = 152 * quad + 38 * element + 2 * direction + 32 * half;
            automatic int offset = position % 64;
            automatic logic pick = east == half[0] && fill_quad == 2'(quad) && unpack_beat == 4'(position / 64);
            field = field | (unpack_data[8 * offset +: 16] & {16{pick}});
            picked = picked || pick;
          end
        end
        if (!arrival_full && picked) begin
          arrival_word[direction][16 * element +: 16] <= field;
        end
      end
    end
  end

  // Check that every beat finds a register and every real frame a full quad
  always_ff @(posedge clk) begin
    if (rst_n && !start) begin
      assert (!(take_beat && waiting_count >= 4'(WAITING) && (arrival_full || shared)));
      assert (!(quad_done && !arrival_full));
      assert (unpack_waiting == (waiting_count != 4'd0));
    end
  end

endmodule
