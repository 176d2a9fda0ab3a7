// Bank crossbar
module lbm_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         go,
  input  logic [3:0]   quarter_xb_out_valid,
  input  logic [511:0] quarter_xb_out,
  input  logic [511:0] halo_xb_data,
  output logic [511:0] quarter_xb_in,
  output logic [7:0]   quarter_xb_in_valid
);

  localparam int QUARTERS = 4;
  localparam int ELEMENTS = 4;
  localparam int ROW_QUADS = 4;
  localparam int LOCAL_SIZE = 16;

  // Pairs reach the merge one cycle after xb_out, pair k in cycle k+2
  localparam logic [3:0] FIRST_MERGE_CYCLE = 4'd3;
  localparam logic [3:0] LAST_MERGE_CYCLE = 4'd11;

  // Position of quarters 0 and 2 in the first frame, less one
  // Their compute quad in frame F is F - 70, so the go of frame 0 must leave
  // the position at -70 mod 64 = 58.
  localparam logic [5:0] START_POSITION = 6'(-lbm_pkg::COMPUTE_LAG_FRAMES - 1);

  logic [511:0] aligned;
  logic [511:0] halo;
  logic [3:0]   frame_cycle;
  logic [5:0]   position;
  logic         merge;
  logic [3:0]   pair;
  logic [511:0] merged;
  logic [7:0]   replaced;

  // Register the aligned words and the halo words
  for (genvar q = 0; q < QUARTERS; q++) begin : g_input
    always_ff @(posedge clk) begin
      if (quarter_xb_out_valid[q]) begin
        aligned[128 * q +: 128] <= quarter_xb_out[128 * q +: 128];
        halo[128 * q +: 128] <= halo_xb_data[128 * q +: 128];
      end
    end
  end

  // Count frame cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_cycle <= '0;
    end else if (go) begin
      frame_cycle <= 4'd1;
    end else if (frame_cycle != 4'd0) begin
      frame_cycle <= frame_cycle + 4'd1;
    end
  end

  assign merge = frame_cycle >= FIRST_MERGE_CYCLE && frame_cycle <= LAST_MERGE_CYCLE;
  assign pair = frame_cycle - 4'd2;

  // Track the compute quad position of quarters 0 and 2
  // Quarters 1 and 3 lag by 4 frames, one row of quads, at the same lq.
  always_ff @(posedge clk) begin
    if (start) begin
      position <= START_POSITION;
    end else if (go) begin
      position <= position + 6'd1;
    end
  end

  // Merge element by element
  // The source of element e lies at local (lx + e - cx, ly - cy). Inside the
  // quarter the element stays the quarter's own; beyond it the element comes
  // from the neighbor quarter, or from the halo unit past the tile edge.
  always_comb begin
    logic [4:0] direction;
    logic [3:0] local_row;
    int lq;
    int ly;
    int source_x;
    int source_y;
    int step_x;
    int step_y;
    int neighbor_x;
    int neighbor_y;
    int source;

    merged = '0;
    replaced = '0;
    lq = int'(position[1:0]);
    for (int q = 0; q < QUARTERS; q++) begin
      local_row = q % 2 == 0 ? position[5:2] : position[5:2] - 4'd1;
      ly = int'(local_row);
      for (int h = 0; h < 2; h++) begin
        direction = merge ? {pair, 1'b0} - 5'd1 + 5'(h) : 5'd0;
        for (int e = 0; e < ELEMENTS; e++) begin
          source_x = ROW_QUADS * lq + e - lbm_pkg::CX[direction];
          source_y = ly - lbm_pkg::CY[direction];
          step_x = source_x < 0 ? -1 : (source_x >= LOCAL_SIZE ? 1 : 0);
          step_y = source_y < 0 ? -1 : (source_y >= LOCAL_SIZE ? 1 : 0);
          neighbor_x = q % 2 + step_x;
          neighbor_y = q / 2 + step_y;
          source = 2 * neighbor_y + neighbor_x;
          if (step_x != 0 || step_y != 0) begin
            replaced[2 * q + h] = 1'b1;
            if (neighbor_x >= 0 && neighbor_x <= 1 && neighbor_y >= 0 && neighbor_y <= 1) begin
              merged[128 * q + 64 * h + 16 * e +: 16] = aligned[128 * source + 64 * h + 16 * e +: 16];
            end else begin
              merged[128 * q + 64 * h + 16 * e +: 16] = halo[128 * q + 64 * h + 16 * e +: 16];
            end
          end
        end
      end
    end
  end

  // Register the replacement words
  always_ff @(posedge clk) begin
    if (merge) begin
      quarter_xb_in <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_xb_in_valid <= '0;
    end else begin
      quarter_xb_in_valid <= replaced;
    end
  end

endmodule
