// Read beat order
module lbm_read_order (
  input  logic        clk,
  input  logic        restart,
  input  logic [11:0] planes,
  input  logic        base_load,
  input  logic [39:6] base,
  input  logic        issue_advance,
  output logic        issue_valid,
  output logic [39:6] issue_address,
  input  logic        return_advance,
  output logic [1:0]  return_quarter,
  output logic [3:0]  return_beat,
  output logic [15:0] return_row,
  output logic [1:0]  return_next_quarter,
  output logic [3:0]  return_next_beat,
  output logic [3:0]  return_next_row
);

  localparam int ISSUE = 0;
  localparam int RETURN = 1;
  localparam logic [3:0] LAST_BEAT = 4'd9;
  localparam logic [3:0] LAST_LINE = 4'd15;

  // Slot offsets of the quarters, in rows
  localparam logic [16:0] ROW_OFFSET [4] = '{17'd0, 17'd1, 17'd16, 17'd17};

  // Beat steps of the slot address, one tile row of 19 beats per line
  localparam logic [39:6] NEXT_LINE = 34'd19;
  localparam logic [39:6] NEXT_PLANE = 34'd323;

  // Segment start of each quarter from the slot address, in beats
  // In line 0 the rows of quarters 1 and 3 lie in the previous plane. The
  // offsets are taken modulo 2^34.
  localparam logic [39:6] SEGMENT_OFFSET [4] = '{34'd0, -34'd10, -34'd304, -34'd314};
  localparam logic [39:6] LINE_0_OFFSET [4] = '{34'd0, -34'd314, -34'd304, -34'd618};

  logic [12:0] slot_plane [2];
  logic [3:0]  slot_line [2];
  logic [1:0]  quarter [2];
  logic [3:0]  beat [2];
  logic [3:0]  real_rows [2];
  logic        next_south_real [2];
  logic        next_north_real [2];
  logic        advance [2];
  logic        slot_end [2];
  logic [39:6] slot_address;

  function automatic logic [1:0] first_quarter(input logic [3:0] rows);
    logic [1:0] first;
    first = 2'd0;
    for (int q = 3; q >= 0; q--) begin
      if (rows[q]) begin
        first = 2'(q);
      end
    end
    return first;
  endfunction

  assign advance[ISSUE] = issue_advance;
  assign advance[RETURN] = return_advance;

  // Step one position through slots, beats and quarters
  // The issue position leads and the return position follows the same order,
  // so a returned beat is known without a tag per outstanding read.
  for (genvar p = 0; p < 2; p++) begin : g_position
    logic [3:0]  later_rows;
    logic [3:0]  following_rows;
    logic [12:0] following_plane;
    logic [12:0] step_plane;
    logic [3:0]  step_line;
    logic [1:0]  step_quarter;
    logic [3:0]  step_beat;
    logic [3:0]  step_rows;

    assign later_rows = real_rows[p] & (4'b1110 << quarter[p]);
    assign slot_end[p] = later_rows == 4'd0 && beat[p] == LAST_BEAT;
    assign following_rows = {real_rows[p][2], next_north_real[p], real_rows[p][0], next_south_real[p]};
    assign following_plane = slot_plane[p] + 13'(slot_line[p] == LAST_LINE);

    // Prepare the step before the advance is known
    // The return advance comes through the quarters' room flags and the halo
    // unit's ready flags, so it only enables the registers.
    always_comb begin
      step_plane = slot_plane[p];
      step_line = slot_line[p];
      step_beat = beat[p];
      step_rows = real_rows[p];
      if (later_rows != 4'd0) begin
        step_quarter = first_quarter(later_rows);
      end else if (beat[p] != LAST_BEAT) begin
        step_beat = beat[p] + 4'd1;
        step_quarter = first_quarter(real_rows[p]);
      end else begin
        step_plane = following_plane;
        step_line = slot_line[p] + 4'd1;
        step_beat = '0;
        step_rows = following_rows;
        step_quarter = first_quarter(following_rows);
      end
    end

    // Keep the local row of the returning beat's quarter
    // A real row is below 16 Z, so it fits 16 bits.
    if (p == RETURN) begin : g_row
      always_ff @(posedge clk) begin
        if (restart) begin
          return_row <= '0;
        end else if (advance[p]) begin
          return_row <= 16'({step_plane, step_line} - ROW_OFFSET[step_quarter]);
        end
      end

      // Show the beat after the returning one
      // The quarter offsets are 0 or 1 rows modulo 16, so the low row bits
      // need no plane.
      assign return_next_quarter = step_quarter;
      assign return_next_beat = step_beat;
      assign return_next_row = step_line - {3'b000, step_quarter[0]};
    end

    always_ff @(posedge clk) begin
      if (restart) begin
        slot_plane[p] <= '0;
        slot_line[p] <= '0;
        quarter[p] <= 2'd0;
        beat[p] <= '0;
        real_rows[p] <= {3'b000, planes != 12'd0};
      end else if (advance[p]) begin
        slot_plane[p] <= step_plane;
        slot_line[p] <= step_line;
        quarter[p] <= step_quarter;
        beat[p] <= step_beat;
        real_rows[p] <= step_rows;
      end
    end

    // Look ahead at the rows of the next slot
    // The flags lag a slot change by one cycle, and a slot lasts at least ten
    // beats, so they are current again before the next slot change.
    always_ff @(posedge clk) begin
      next_south_real[p] <= following_plane < {1'b0, planes};
      next_north_real[p] <= following_plane != 13'd0 && following_plane <= {1'b0, planes};
    end
  end

  // Track the address of quarter 0's row in the issue slot
  // The quarters' segments lie at fixed offsets from it, so one counter
  // serves the four read streams.
  always_ff @(posedge clk) begin
    if (base_load) begin
      slot_address <= base;
    end else if (advance[ISSUE] && slot_end[ISSUE]) begin
      slot_address <= slot_address + (slot_line[ISSUE] == LAST_LINE ? NEXT_PLANE : NEXT_LINE);
    end
  end

  // Drive the issue side
  assign issue_valid = real_rows[ISSUE] != 4'd0;
  assign issue_address = slot_address + 34'(beat[ISSUE]) +
                         (slot_line[ISSUE] == 4'd0 ? LINE_0_OFFSET[quarter[ISSUE]] :
                                                     SEGMENT_OFFSET[quarter[ISSUE]]);

  // Drive the return side
  assign return_quarter = quarter[RETURN];
  assign return_beat = beat[RETURN];

endmodule
