// Record unpack
module lbm_record_unpack
  import lbm_pkg::*;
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

  localparam int SLOTS = 5;

  // Segment beats of each quad, west and east halves
  localparam int FIRST_BEAT [2][4] = '{'{0, 2, 4, 7}, '{0, 2, 5, 7}};
  localparam int LAST_BEAT [2][4] = '{'{2, 4, 7, 9}, '{2, 5, 7, 9}};

  logic [BEAT_BITS-1:0] slot_data [SLOTS];
  logic [3:0] next_beat;
  logic [2:0] beats_held;
  logic [1:0] quad_index;
  logic [2:0] quad_span;
  logic [2:0] quad_step;
  logic       take_beat;

  assign in_ready = beats_held < 3'(SLOTS);
  assign take_beat = in_valid && in_ready;

  // Beats held from the oldest quad's first beat on
  always_comb begin
    quad_span = 3'(LAST_BEAT[east][quad_index] - FIRST_BEAT[east][quad_index] + 1);
    if (quad_index == 2'd3) begin
      quad_step = 3'(10 - FIRST_BEAT[east][3]);
    end else begin
      quad_step = 3'(FIRST_BEAT[east][quad_index + 2'd1] - FIRST_BEAT[east][quad_index]);
    end
  end

  assign quad_available = beats_held >= quad_span;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      next_beat <= '0;
      beats_held <= '0;
      quad_index <= '0;
    end else begin
      if (take_beat) begin
        next_beat <= (next_beat == 4'd9) ? 4'd0 : next_beat + 4'd1;
      end
      if (quad_done) begin
        quad_index <= quad_index + 2'd1;
      end
      beats_held <= beats_held + 3'(take_beat) - (quad_done ? quad_step : 3'd0);
    end
  end

  // Store each beat in the slot of its segment position
  // A segment is ten beats, so beat b of every segment lands in slot b mod 5.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (take_beat && (next_beat == 4'(slot) || next_beat == 4'(slot + SLOTS))) begin
        slot_data[slot] <= in_data;
      end
    end
  end

  // Pick the 16-bit fields of the quad's four records
  // The east half starts 32 bytes into its first beat.
  always_comb begin
    for (int direction = 0; direction < DIRECTIONS; direction++) begin
      arrival_word[direction] = '0;
      for (int element = 0; element < 4; element++) begin
        for (int half = 0; half < 2; half++) begin
          for (int quad = 0; quad < 4; quad++) begin
            automatic int position = 152 * quad + 38 * element + 2 * direction + 32 * half;
            automatic int beat = position / 64;
            automatic int offset = position % 64;
            if (east == half[0] && quad_index == 2'(quad)) begin
              arrival_word[direction][16 * element +: 16] = slot_data[beat % SLOTS][8 * offset +: 16];
            end
          end
        end
      end
    end
  end

endmodule
