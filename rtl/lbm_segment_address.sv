// Row segment beat address
module lbm_segment_address (
  input  logic        clk,
  input  logic        load,
  input  logic [39:6] load_address,
  input  logic        advance,
  output logic [39:6] address
);

  localparam logic [3:0] LAST_BEAT = 4'd9;
  localparam logic [3:0] LAST_LINE = 4'd15;

  // Beat steps from the last beat of a segment
  // A segment is 10 of the row's 19 beats, and 17 rows lie between the last
  // row of a quarter's plane and the first row of its next plane.
  localparam logic [39:6] NEXT_BEAT = 34'd1;
  localparam logic [39:6] NEXT_ROW = 34'd10;
  localparam logic [39:6] NEXT_PLANE = 34'd314;

  logic [3:0]  beat;
  logic [3:0]  line;
  logic [3:0]  next_beat;
  logic [3:0]  next_line;
  logic [39:6] next_address;

  // Prepare the next beat and address before the advance is known
  always_comb begin
    if (beat != LAST_BEAT) begin
      next_beat = beat + 4'd1;
      next_line = line;
      next_address = address + NEXT_BEAT;
    end else if (line != LAST_LINE) begin
      next_beat = '0;
      next_line = line + 4'd1;
      next_address = address + NEXT_ROW;
    end else begin
      next_beat = '0;
      next_line = '0;
      next_address = address + NEXT_PLANE;
    end
  end

  // Step on each advance
  always_ff @(posedge clk) begin
    if (load) begin
      beat <= '0;
      line <= '0;
      address <= load_address;
    end else if (advance) begin
      beat <= next_beat;
      line <= next_line;
      address <= next_address;
    end
  end

endmodule
