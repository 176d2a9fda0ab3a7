// Column-side prefetch of tile-edge values
module lbm_halo_fetch #(
  parameter int FRAME_OFFSET = 70,
  parameter int CELL_BASE = 120,
  parameter int QUAD_BASE = 222
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] planes,
  input  logic        enable,
  input  logic [1:0]  sweep,
  input  logic        frame_valid,
  input  logic [18:0] frame_current,
  input  logic [3:0]  frame_cycle,
  input  logic [1:0]  rx_sweep,
  input  logic [11:0] rx_block,
  input  logic [5:0]  rx_cells_done,
  input  logic [3:0]  rx_quads_done,
  input  logic [3:0]  cell_slot_base,
  input  logic [3:0]  quad_slot_base,
  output logic        request,
  output logic [7:0]  address,
  input  logic        grant,
  input  logic [63:0] read_data,
  output logic [15:0] stage [10],
  output logic        full,
  output logic [18:0] target_frame,
  output logic [11:0] cell_limit_block,
  output logic [5:0]  cell_limit_offset,
  output logic [11:0] quad_limit_block,
  output logic [3:0]  quad_limit_rank
);

  localparam logic [15:0] SOLID = 16'h8000;
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_FILL = 2'd1;
  localparam logic [1:0] STATE_FULL = 2'd2;

  // Value order in the stage
  localparam int A_SAME = 0;
  localparam int A_MINUS = 1;
  localparam int A_PLUS = 2;
  localparam int A_NEXT = 3;
  localparam int A_PREVIOUS = 4;
  localparam int B_SAME = 5;
  localparam int B_MINUS = 6;
  localparam int B_PLUS = 7;
  localparam int B_NEXT = 8;
  localparam int B_PREVIOUS = 9;

  logic [1:0]  state;
  logic [17:0] target;
  logic [3:0]  item;
  logic [1:0]  plane_mod3;
  logic        pending;
  logic [3:0]  pending_item;
  logic [1:0]  pending_element;

  logic [11:0] plane;
  logic [3:0]  row;
  logic        south_real;
  logic        north_real;
  logic        item_real;
  logic        item_solid;
  logic        item_quad;
  logic [11:0] item_block;
  logic [5:0]  item_offset;
  logic [3:0]  item_rank;
  logic [2:0]  item_quad_offset;
  logic [1:0]  item_element;
  logic        item_arrived;
  logic [1:0]  rx_distance;
  logic [1:0]  cell_base;
  logic [1:0]  plane_slot;
  logic [1:0]  item_slot;
  logic [1:0]  quad_slot;
  logic        item_done;
  logic        last_target;

  assign plane = target[17:6];
  assign row = target[5:2];
  assign south_real = plane < planes;
  assign north_real = plane != '0;
  assign target_frame = 19'(target) + 19'(FRAME_OFFSET);
  assign full = state == STATE_FULL;
  assign last_target = plane == planes && row == 4'd15;

  // Describe the current item
  always_comb begin
    item_real = 1'b0;
    item_solid = 1'b0;
    item_quad = 1'b0;
    item_block = plane;
    item_offset = '0;
    item_element = 2'd0;
    item_quad_offset = {1'b0, row[3:2]};
    item_rank = {2'b00, row[3:2]};
    case (item)
      4'(A_SAME): begin
        item_real = south_real;
        item_offset = 6'd1 + {1'b0, row, 1'b0};
        item_element = 2'd1;
      end
      4'(A_MINUS): begin
        item_real = south_real;
        item_offset = (row == 4'd0) ? 6'd0 : {1'b0, row, 1'b0} - 6'd1;
        item_element = 2'd3;
      end
      4'(A_PLUS): begin
        item_real = south_real;
        item_block = (row == 4'd15) ? plane + 12'd1 : plane;
        item_offset = (row == 4'd15) ? 6'd2 : {1'b0, row, 1'b0} + 6'd3;
        item_element = 2'd2;
      end
      4'(A_NEXT): begin
        item_real = south_real;
        item_solid = plane + 12'd1 >= planes;
        item_block = plane + 12'd1;
        item_offset = 6'd1 + {1'b0, row, 1'b0};
        item_element = 2'd0;
      end
      4'(A_PREVIOUS): begin
        item_real = south_real;
        item_solid = plane == '0;
        item_quad = 1'b1;
        item_block = plane - 12'd1;
        item_element = row[1:0];
        item_rank = (plane == 12'd1) ? {2'b00, row[3:2]} : {1'b0, row[3:2], 1'b0};
      end
      4'(B_SAME): begin
        item_real = north_real;
        item_offset = 6'd2 + {1'b0, row, 1'b0};
        item_element = 2'd1;
      end
      4'(B_MINUS): begin
        item_real = north_real;
        item_block = (row == 4'd0) ? plane - 12'd1 : plane;
        item_offset = (row == 4'd0) ? 6'd31 : {1'b0, row, 1'b0};
        item_element = 2'd3;
      end
      4'(B_PLUS): begin
        item_real = north_real;
        item_offset = (row == 4'd15) ? 6'd33 : {1'b0, row, 1'b0} + 6'd4;
        item_element = 2'd2;
      end
      4'(B_NEXT): begin
        item_real = north_real;
        item_solid = !south_real;
        item_block = plane + 12'd1;
        item_offset = 6'd2 + {1'b0, row, 1'b0};
        item_element = 2'd0;
      end
      4'(B_PREVIOUS): begin
        item_real = north_real;
        item_solid = plane < 12'd2;
        item_quad = 1'b1;
        item_block = plane - 12'd1;
        item_element = row[1:0];
        item_quad_offset = {1'b1, row[3:2]};
        item_rank = {1'b0, row[3:2], 1'b1};
      end
      default: item_real = 1'b0;
    endcase
    if (!enable) begin
      item_solid = 1'b1;
    end
  end

  // Check that the flit has been stored
  assign rx_distance = rx_sweep - sweep;

  always_comb begin
    if (rx_distance == 2'd1) begin
      item_arrived = 1'b1;
    end else if (rx_distance != 2'd0) begin
      item_arrived = 1'b0;
    end else if (item_block != rx_block) begin
      item_arrived = item_block < rx_block;
    end else if (item_quad) begin
      item_arrived = item_rank < rx_quads_done;
    end else begin
      item_arrived = item_offset < rx_cells_done;
    end
  end

  // Address the flit in its block slot
  assign cell_base = sweep[0] ? cell_slot_base[3:2] : cell_slot_base[1:0];

  always_comb begin
    case (3'(cell_base) + 3'(plane_mod3))
      3'd1: plane_slot = 2'd1;
      3'd2: plane_slot = 2'd2;
      3'd4: plane_slot = 2'd1;
      default: plane_slot = 2'd0;
    endcase
    if (item_block == plane) begin
      item_slot = plane_slot;
    end else if (item_block == plane + 12'd1) begin
      item_slot = (plane_slot == 2'd2) ? 2'd0 : plane_slot + 2'd1;
    end else begin
      item_slot = (plane_slot == 2'd0) ? 2'd2 : plane_slot - 2'd1;
    end
  end

  assign quad_slot = (sweep[0] ? quad_slot_base[3:2] : quad_slot_base[1:0]) + item_block[1:0];

  always_comb begin
    if (item_quad) begin
      address = 8'(QUAD_BASE) + {3'b000, quad_slot, item_quad_offset};
    end else begin
      address = 8'(CELL_BASE) + 8'(item_slot) * 8'd34 + 8'(item_offset);
    end
  end

  assign request = state == STATE_FILL && item != 4'd10 && item_real && !item_solid &&
                   item_arrived;
  assign item_done = state == STATE_FILL && item != 4'd10 &&
                     (!item_real || item_solid || grant);

  // Step through the items of the next column frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      target <= '0;
      item <= '0;
      plane_mod3 <= '0;
      pending <= 1'b0;
    end else if (start) begin
      state <= STATE_FILL;
      target <= '0;
      item <= '0;
      plane_mod3 <= '0;
      pending <= 1'b0;
    end else begin
      pending <= grant;
      case (state)
        STATE_FILL: begin
          if (item_done) begin
            item <= item + 4'd1;
          end
          if (item == 4'd10 && !pending) begin
            state <= STATE_FULL;
          end
        end
        STATE_FULL: begin
          if (frame_valid && frame_current == target_frame && frame_cycle >= 4'd9) begin
            item <= '0;
            target <= target + 18'd4;
            if (row == 4'd15) begin
              plane_mod3 <= (plane_mod3 == 2'd2) ? 2'd0 : plane_mod3 + 2'd1;
            end
            state <= last_target ? STATE_IDLE : STATE_FILL;
          end
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Fill the stage
  always_ff @(posedge clk) begin
    pending_item <= item;
    pending_element <= item_element;
    if (pending) begin
      stage[pending_item] <= read_data[16 * pending_element +: 16];
    end
    if (item_done && !grant) begin
      stage[item] <= item_real ? SOLID : 16'h0000;
    end
  end

  // Release flits whose last column target is staged
  // Only the minus items (1 and 6) read cell flits below the new limit, so
  // the cell limit moves once item 6 is done. Item 8 may wait for a flit of
  // the next block, which a neighbour with its pool in use sends only
  // against these credits.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      cell_limit_block <= '0;
      cell_limit_offset <= '0;
      quad_limit_block <= '0;
      quad_limit_rank <= '0;
    end else if (state == STATE_FILL) begin
      if (item >= 4'd7) begin
        cell_limit_block <= plane;
        cell_limit_offset <= (row == 4'd0) ? 6'd1 : {1'b0, row, 1'b1};
      end
      if (item == 4'd10 && !pending) begin
        if (plane == 12'd1) begin
          quad_limit_block <= '0;
          quad_limit_rank <= 4'((5'(row) + 5'd1) >> 2);
        end else if (plane != '0) begin
          quad_limit_block <= plane - 12'd1;
          quad_limit_rank <= 4'(((5'(row) + 5'd1) >> 2) << 1);
        end
      end
    end
  end

endmodule
