// Record pack
module lbm_record_pack
  import lbm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   east,
  input  logic                   start,
  input  logic                   record_valid,
  input  logic [RECORD_BITS-1:0] record_data,
  input  logic [1:0]             frame_quad,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [BEAT_BITS-1:0]   out_data,
  output logic                   out_half,
  output logic                   room,
  output logic                   empty
);

  localparam int HISTORY = 4;
  localparam int DEPTH = 7;

  // Beat of the segment that each record completes, west and east halves
  // A west segment ends with two beats on record 15.
  localparam int FIRST_BEAT_DONE [2][16] = '{
    '{-1, 0, -1, 1, -1, 2, 3, -1, 4, -1, 5, 6, -1, 7, -1, 8},
    '{0, -1, 1, -1, 2, 3, -1, 4, -1, 5, 6, -1, 7, -1, 8, 9}};

  logic [RECORD_BITS-1:0] history [HISTORY];
  logic [3:0] record_count;
  logic [3:0] last_record;
  logic       form_first;
  logic       form_second;
  logic [3:0] form_beat;

  // Select the next beat one cycle ahead
  // A one-hot select of beat and half keeps the decode and the static half
  // off the wide assembly path.
  logic [3:0]  next_beat;
  logic        next_second;
  logic [19:0] beat_select;

  always_comb begin
    if (record_valid) begin
      next_beat = 4'(FIRST_BEAT_DONE[east][record_count]);
    end else if (form_first) begin
      next_beat = form_beat + 4'd1;
    end else begin
      next_beat = form_beat;
    end
    next_second = form_first && !east && last_record == 4'd15;
  end

  always_ff @(posedge clk) begin
    for (int beat = 0; beat < 10; beat++) begin
      for (int half = 0; half < 2; half++) begin
        beat_select[2 * beat + half] <= (next_second ? 4'd9 : next_beat) == 4'(beat) && east == half[0];
      end
    end
  end

  // Keep the last four records
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      record_count <= '0;
      form_first <= 1'b0;
      form_second <= 1'b0;
    end else begin
      if (record_valid) begin
        record_count <= record_count + 4'd1;
      end
      form_first <= record_valid && FIRST_BEAT_DONE[east][record_count] >= 0;
      form_second <= next_second;
    end
    if (record_valid) begin
      history[record_count[1:0]] <= record_data;
      last_record <= record_count;
    end
    form_beat <= next_beat;
  end

  // Assemble a beat from the records it covers
  // Segment byte p is byte p mod 38 of record p / 38; an east segment starts
  // 32 bytes into its first beat.
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_half;

  assign beat_half = beat_select[2 * 9] || beat_select[2 * 0 + 1];

  always_comb begin
    beat_data = '0;
    for (int beat = 0; beat < 10; beat++) begin
      for (int half = 0; half < 2; half++) begin
        for (int byte_index = 0; byte_index < 64; byte_index++) begin
          automatic int position = 64 * beat + byte_index - 32 * half;
          if (position >= 0 && position < 608 && beat_select[2 * beat + half]) begin
            beat_data[8 * byte_index +: 8] = beat_data[8 * byte_index +: 8] |
                history[(position / 38) % HISTORY][8 * (position % 38) +: 8];
          end
        end
      end
    end
  end

  // Queue the formed beats
  // The queue shifts towards entry 0 on each pop, so the write beat leaves
  // straight from a register.
  logic [BEAT_BITS-1:0] queue_data [DEPTH];
  logic                 queue_half [DEPTH];
  logic [3:0]           queue_count;
  logic [3:0]           fill_index;
  logic                 push;
  logic                 pop;

  assign push = form_first || form_second;
  assign pop = out_valid && out_ready;
  assign out_valid = queue_count != 4'd0;
  assign out_data = queue_data[0];
  assign out_half = queue_half[0];
  assign fill_index = queue_count - 4'(pop);

  // Keep room for the beats still to form
  // When the next frame is allowed to start, the quad fed in the current
  // frame and the quad pulled in it have formed none of their beats yet.
  localparam int QUAD_BEATS [2][4] = '{'{2, 2, 3, 3}, '{2, 3, 2, 3}};

  logic [2:0] reserve;

  assign reserve = 3'(QUAD_BEATS[east][frame_quad - 2'd1]) + 3'(QUAD_BEATS[east][frame_quad]);
  assign room = queue_count + 4'(reserve) <= 4'(DEPTH);
  assign empty = queue_count == 4'd0 && !form_first && !form_second;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && fill_index == 4'(entry)) begin
        queue_data[entry] <= beat_data;
        queue_half[entry] <= beat_half;
      end else if (pop && entry < DEPTH - 1) begin
        queue_data[entry] <= queue_data[entry + 1];
        queue_half[entry] <= queue_half[entry + 1];
      end
    end
  end

endmodule
