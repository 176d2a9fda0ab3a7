// Bank crossbar
module lbm_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         go,
  input  logic [511:0] quarter_xb_out,
  input  logic [511:0] halo_xb_data,
  output logic [511:0] quarter_xb_in,
  output logic [7:0]   quarter_xb_in_valid
);

  localparam int QUARTERS = 4;
  localparam int ELEMENTS = 4;
  localparam int SLOTS = 5;
  localparam int ROW_QUADS = 4;
  localparam int LOCAL_SIZE = 16;

  // Pair k arrives on xb_out and from the halo unit in cycle k+1
  localparam logic [3:0] FIRST_MERGE_CYCLE = 4'd2;
  localparam logic [3:0] LAST_MERGE_CYCLE = 4'd10;

  // Position of quarters 0 and 2 in the first frame, less one
  // Their compute quad in frame F is F - 70, so the go of frame 0 must leave
  // the position at -70 mod 64 = 58.
  localparam logic [5:0] START_POSITION = 6'(-lbm_pkg::COMPUTE_LAG_FRAMES - 1);

  logic [3:0]   frame_cycle;
  logic [3:0]   next_cycle;
  logic [3:0]   next_pair;
  logic         next_merge;
  logic [4:0]   next_direction [2];
  logic [5:0]   position;
  logic         merge;
  logic         merge_q;
  logic         next_west [2];
  logic         next_east [2];
  logic         next_south [2][2];
  logic         next_north [2][2];
  logic         beyond_west [2];
  logic         beyond_east [2];
  logic         beyond_south [2][2];
  logic         beyond_north [2][2];
  logic [15:0]  slot_value [QUARTERS][SLOTS];
  logic [7:0]   replaced;
  logic [15:0]  merged [QUARTERS][SLOTS];
  logic [7:0]   merged_replaced;
  logic [15:0]  slot [QUARTERS][SLOTS];

  // Count frame cycles
  always_comb begin
    if (go) begin
      next_cycle = 4'd1;
    end else if (frame_cycle != 4'd0) begin
      next_cycle = frame_cycle + 4'd1;
    end else begin
      next_cycle = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_cycle <= '0;
    end else begin
      frame_cycle <= next_cycle;
    end
  end

  // Track the compute quad position of quarters 0 and 2
  // Quarters 1 and 3 lag by 4 frames, one row of quads, at the same lq.
  always_ff @(posedge clk) begin
    if (start) begin
      position <= START_POSITION;
    end else if (go) begin
      position <= position + 6'd1;
    end
  end

  // Flag the crossed edges a cycle ahead
  // The source of element e lies at local (lx + e - cx, ly - cy). The merge
  // enable and the edges that the next cycle's sources cross are registered,
  // so that the wide element selects start at flops rather than at the frame
  // counter. As cx is -1 to 1, only element 0 can cross the west edge and
  // only element 3 the east edge. The x flags serve all quarters, the y flags
  // each column of quarters. Outside the merge cycles the flags are those of
  // direction 0, which crosses nothing. The position changes with go, before
  // the first merge cycle, so it is already current here.
  assign next_merge = rst_n && next_cycle >= FIRST_MERGE_CYCLE && next_cycle <= LAST_MERGE_CYCLE;
  assign next_pair = next_cycle - 4'd1;

  for (genvar h = 0; h < 2; h++) begin : g_next_direction
    assign next_direction[h] = next_merge ? {next_pair, 1'b0} - 5'd1 + 5'(h) : 5'd0;
  end

  // Compare the next sources with the quarter edges
  always_comb begin
    logic [3:0] local_row;
    int lq;
    int ly;
    int source_x;
    int source_y;

    lq = int'(position[1:0]);
    for (int h = 0; h < 2; h++) begin
      source_x = ROW_QUADS * lq - lbm_pkg::CX[next_direction[h]];
      next_west[h] = source_x < 0;
      next_east[h] = source_x + ELEMENTS - 1 >= LOCAL_SIZE;
      for (int c = 0; c < 2; c++) begin
        local_row = c == 0 ? position[5:2] : position[5:2] - 4'd1;
        ly = int'(local_row);
        source_y = ly - lbm_pkg::CY[next_direction[h]];
        next_south[c][h] = source_y < 0;
        next_north[c][h] = source_y >= LOCAL_SIZE;
      end
    end
  end

  // Register the merge enable and the edge flags
  always_ff @(posedge clk) begin
    merge <= next_merge;
    beyond_west <= next_west;
    beyond_east <= next_east;
    beyond_south <= next_south;
    beyond_north <= next_north;
  end

  // Merge element by element into five slots per quarter
  // Inside the quarter the element stays the quarter's own; beyond it the
  // element comes from the neighbor quarter, or from the halo unit past the
  // tile edge. Element e of direction 2k-1 and element e-1 of direction 2k
  // share slot e. The odd member of a pair has cx of 0 or 1, so at an x edge
  // it replaces only element 0 and the even member only element 3, and the
  // two replace whole words only at opposite y edges. The two elements of a
  // slot are therefore never both replaced in one frame, and a slot ORs its
  // sources.
  always_comb begin
    int step_x;
    int step_y;
    int neighbor_x;
    int neighbor_y;
    int source;

    slot_value = '{default: '{default: 16'h0000}};
    replaced = '0;
    for (int q = 0; q < QUARTERS; q++) begin
      for (int h = 0; h < 2; h++) begin
        for (int e = 0; e < ELEMENTS; e++) begin
          step_x = int'(e == ELEMENTS - 1 && beyond_east[h]) - int'(e == 0 && beyond_west[h]);
          step_y = int'(beyond_north[q % 2][h]) - int'(beyond_south[q % 2][h]);
          neighbor_x = q % 2 + step_x;
          neighbor_y = q / 2 + step_y;
          source = 2 * neighbor_y + neighbor_x;
          if (step_x != 0 || step_y != 0) begin
            replaced[2 * q + h] = 1'b1;
            if (neighbor_x < 0 || neighbor_x > 1 || neighbor_y < 0 || neighbor_y > 1) begin
              slot_value[q][e + h] = slot_value[q][e + h] | halo_xb_data[128 * q + 64 * h + 16 * e +: 16];
            end
            for (int r = 0; r < QUARTERS; r++) begin
              if (source == r && neighbor_x >= 0 && neighbor_x <= 1 && neighbor_y >= 0 && neighbor_y <= 1) begin
                slot_value[q][e + h] = slot_value[q][e + h] | quarter_xb_out[128 * r + 64 * h + 16 * e +: 16];
              end
            end
          end
        end
      end
    end
  end

  // Register the slots, then delay them to the quarters' cycle
  always_ff @(posedge clk) begin
    if (merge) begin
      merged <= slot_value;
    end
    if (merge_q) begin
      slot <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_q <= 1'b0;
      merged_replaced <= '0;
      quarter_xb_in_valid <= '0;
    end else begin
      merge_q <= merge;
      merged_replaced <= replaced;
      quarter_xb_in_valid <= merged_replaced;
    end
  end

  // Fan each slot out to the elements that share it
  for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
    for (genvar h = 0; h < 2; h++) begin : g_half
      for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
        assign quarter_xb_in[128 * q + 64 * h + 16 * e +: 16] = slot[q][e + h];
      end
    end
  end

endmodule
