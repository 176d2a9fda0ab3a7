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

  localparam int DEPTH = 7;
  localparam int RECORD_BYTES = RECORD_BITS / 8;
  localparam int BEAT_BYTES = BEAT_BITS / 8;
  localparam int WRAP_BYTES = 36;
  localparam int SPILL_BYTES = 56;

  // Give a record's byte offset in its first beat
  // An east segment starts 32 bytes into its first beat.
  function automatic int record_offset(int index, int side);
    return (RECORD_BYTES * index + 32 * side) % BEAT_BYTES;
  endfunction

  // Count the records of the segment
  logic [3:0] record_count;
  logic [3:0] next_count;

  assign next_count = (!rst_n || start) ? 4'd0 : record_count + 4'(record_valid);

  always_ff @(posedge clk) begin
    record_count <= next_count;
  end

  // Select the next record's offset one cycle ahead
  // A one-hot select of record and side keeps the decode and the static side
  // off the wide paths into the queue.
  logic [31:0] record_select;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      for (int side = 0; side < 2; side++) begin
        record_select[2 * index + side] <= next_count == 4'(index) && east == side[0];
      end
    end
  end

  // Place the record's bytes in the forming beat and the next
  // Segment byte p lies in byte p + 32 e of the segment's beats. A record's
  // bytes past the end of a beat wrap round to bytes 0 to 35 of the next.
  logic [BEAT_BITS-1:0]     record_bytes;
  logic [BEAT_BYTES-1:0]    record_lanes;
  logic [8*WRAP_BYTES-1:0]  wrap_bytes;
  logic                     record_spills;
  logic                     record_completes;
  logic                     segment_first;

  always_comb begin
    record_bytes = '0;
    record_lanes = '0;
    wrap_bytes = '0;
    record_spills = 1'b0;
    record_completes = 1'b0;
    for (int index = 0; index < 16; index++) begin
      for (int side = 0; side < 2; side++) begin
        automatic int offset = record_offset(index, side);
        if (record_select[2 * index + side]) begin
          record_spills |= offset + RECORD_BYTES > BEAT_BYTES;
          record_completes |= offset + RECORD_BYTES >= BEAT_BYTES;
        end
        for (int lane = 0; lane < BEAT_BYTES; lane++) begin
          if (lane >= offset && lane < offset + RECORD_BYTES && record_select[2 * index + side]) begin
            record_bytes[8 * lane +: 8] = record_bytes[8 * lane +: 8] |
                record_data[8 * (lane - offset) +: 8];
            record_lanes[lane] = 1'b1;
          end
          if (lane < WRAP_BYTES && lane + BEAT_BYTES < offset + RECORD_BYTES &&
              record_select[2 * index + side]) begin
            wrap_bytes[8 * lane +: 8] = wrap_bytes[8 * lane +: 8] |
                record_data[8 * (lane + BEAT_BYTES - offset) +: 8];
          end
        end
      end
    end
    segment_first = record_select[0] || record_select[1];
  end

  // Mark the beats that form in the next cycle
  // A west segment's record 15 completes beat 8, and its spill is the half
  // beat 9, which counts one cycle after beat 8.
  logic form_first;
  logic form_second;
  logic first_half;
  logic segment_end;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      form_first <= 1'b0;
      form_second <= 1'b0;
      first_half <= 1'b0;
      segment_end <= 1'b0;
    end else begin
      form_first <= record_valid && record_completes;
      form_second <= segment_end;
      first_half <= record_valid && record_select[1];
      segment_end <= record_valid && record_select[2 * 15];
    end
  end

  // Queue the beats
  // The queue shifts towards entry 0 on each pop, so the write beat leaves
  // straight from a register. The forming beat sits in the entry behind the
  // counted beats and shifts with them.
  logic [BEAT_BITS-1:0] queue_data [DEPTH];
  logic                 queue_half [DEPTH];
  logic [3:0]           queue_count;
  logic [3:0]           fill_index;
  logic                 tail_free;
  logic                 push;
  logic                 pop;
  logic                 beat_half;
  logic [3:0]           fill_after [2];
  logic [3:0]           write_after [2];
  logic                 free_after [2];

  assign push = form_first || form_second;
  assign pop = out_valid && out_ready;
  assign out_valid = queue_count != 4'd0;
  assign out_data = queue_data[0];
  assign out_half = queue_half[0];
  assign beat_half = form_second || first_half;

  // Find the write entry with and without a pop
  // Out_ready arrives late from the top, so every select that depends on a
  // pop is formed for both cases, and pop chooses between them last.
  always_comb begin
    for (int popped = 0; popped < 2; popped++) begin
      fill_after[popped] = queue_count - 4'(popped);
      write_after[popped] = form_second ? fill_after[popped] : fill_after[popped] + 4'(push);
      free_after[popped] = write_after[popped] < 4'(DEPTH);
    end
  end

  assign fill_index = pop ? fill_after[1] : fill_after[0];
  assign tail_free = pop ? free_after[1] : free_after[0];

  // Keep room for the beats still to form
  // When the next frame is allowed to start, the quad fed in the current
  // frame and the quad pulled in it have formed none of their beats yet.
  // The room of cycle 13 decides the frame, and in that cycle the half beat
  // of the quad fed in the frame before is written but not yet counted, so
  // count it here too.
  localparam int QUAD_BEATS [2][4] = '{'{2, 2, 3, 3}, '{2, 3, 2, 3}};

  logic [2:0] reserve;

  assign reserve = 3'(QUAD_BEATS[east][frame_quad - 2'd1]) + 3'(QUAD_BEATS[east][frame_quad]);
  assign room = queue_count + 4'(form_second) + 4'(reserve) <= 4'(DEPTH);
  assign empty = queue_count == 4'd0 && !form_first && !form_second;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 4'(push) - 4'(pop);
    end
  end

  // Keep the bytes that have no entry yet
  // The spill holds a record's bytes past the forming beat for one cycle.
  // It also holds the forming beat while all seven entries are queued. The
  // room rule reserves beats by the quads that complete them, so the last
  // records of a reserved quad can start the next quad's first beat (up to
  // 56 bytes) before that beat is reserved. A west half beat held this way
  // goes to its entry as it is counted.
  logic [8*SPILL_BYTES-1:0] spill_data;
  logic                     spill_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      spill_valid <= 1'b0;
    end else if (tail_free) begin
      spill_valid <= record_valid && record_spills;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < SPILL_BYTES; lane++) begin
      if (record_valid && tail_free) begin
        spill_data[8 * lane +: 8] <= lane < WRAP_BYTES ? wrap_bytes[8 * lane +: 8] : 8'd0;
      end else if (record_valid && record_lanes[lane]) begin
        spill_data[8 * lane +: 8] <= record_bytes[8 * lane +: 8];
      end
    end
  end

  // Write the record and the spill into the forming beat
  // A segment's first record and a spill start a beat, so they clear the
  // lanes that they do not fill.
  logic [BEAT_BITS-1:0]  tail_data;
  logic [BEAT_BYTES-1:0] tail_lanes;
  logic [BEAT_BYTES-1:0] lanes_after [2];

  always_comb begin
    tail_data = '0;
    if (spill_valid) begin
      tail_data[8 * SPILL_BYTES - 1:0] = spill_data;
    end
    for (int lane = 0; lane < BEAT_BYTES; lane++) begin
      if (record_valid && record_lanes[lane]) begin
        tail_data[8 * lane +: 8] = record_bytes[8 * lane +: 8];
      end
      tail_lanes[lane] = spill_valid || record_valid && (record_lanes[lane] || segment_first);
      for (int popped = 0; popped < 2; popped++) begin
        lanes_after[popped][lane] = free_after[popped] && tail_lanes[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int lane = 0; lane < BEAT_BYTES; lane++) begin
        if (pop) begin
          if (lanes_after[1][lane] && write_after[1] == 4'(entry)) begin
            queue_data[entry][8 * lane +: 8] <= tail_data[8 * lane +: 8];
          end else if (entry < DEPTH - 1) begin
            queue_data[entry][8 * lane +: 8] <= queue_data[entry + 1][8 * lane +: 8];
          end
        end else if (lanes_after[0][lane] && write_after[0] == 4'(entry)) begin
          queue_data[entry][8 * lane +: 8] <= tail_data[8 * lane +: 8];
        end
      end
      if (push && fill_index == 4'(entry)) begin
        queue_half[entry] <= beat_half;
      end else if (pop && entry < DEPTH - 1) begin
        queue_half[entry] <= queue_half[entry + 1];
      end
    end
  end

  // Check the record spacing, the queue and the held beat
  // A record in the two cycles after a west segment's record 15 would meet
  // the half beat's spill in the same entry. A beat counted past the last
  // entry, and a held beat that a record starts, completes or fills past the
  // spill, would be lost.
  always_ff @(posedge clk) begin
    if (rst_n && !start) begin
      assert (!(record_valid && (segment_end || form_second)));
      assert (!(push && fill_index >= 4'(DEPTH)));
      assert (!(record_valid && !tail_free &&
                (segment_first || record_completes || record_lanes[BEAT_BYTES-1:SPILL_BYTES] != '0)));
    end
  end

endmodule
