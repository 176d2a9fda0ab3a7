// Halo receiver for a column side (w or e)
module lbm_halo_rx_col #(
  parameter int CELL_BASE = 120,
  parameter int QUAD_BASE = 222,
  parameter int SPILL_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,
  input  logic        flit_valid,
  input  logic [63:0] flit_data,
  input  logic [11:0] planes,
  input  logic [11:0] planes_previous,
  input  logic        enable,
  input  logic [1:0]  sweep,
  input  logic        running,
  output logic        need_write,
  input  logic        grant,
  output logic        write,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic [1:0]  position_sweep,
  output logic [11:0] position_block,
  output logic [5:0]  cells_done,
  output logic [3:0]  quads_done,
  output logic [3:0]  cell_slot_base,
  output logic [3:0]  quad_slot_base,
  output logic        first_relay_valid,
  output logic        last_relay_valid,
  output logic [15:0] relay_value,
  input  logic [11:0] cell_limit_block,
  input  logic [5:0]  cell_limit_offset,
  input  logic [11:0] quad_limit_block,
  input  logic [3:0]  quad_limit_rank,
  output logic        cell_freed,
  output logic        quad_freed,
  output logic        backlog,
  output logic [2:0]  backlog_level
);

  // Flit order within one stream time of a block
  localparam logic [2:0] STEP_FIRST = 3'd0;
  localparam logic [2:0] STEP_SOUTH = 3'd1;
  localparam logic [2:0] STEP_SOUTH_QUAD = 3'd2;
  localparam logic [2:0] STEP_NORTH = 3'd3;
  localparam logic [2:0] STEP_NORTH_QUAD = 3'd4;
  localparam logic [2:0] STEP_LAST = 3'd5;

  logic        side_reset;
  logic [63:0] spill [SPILL_DEPTH];
  logic [2:0]  spill_count;
  logic        head_valid;
  logic [63:0] head;
  logic        consume;

  logic [2:0]  step;
  logic [3:0]  row;
  logic [1:0]  cell_slot;
  logic [1:0]  quad_slot;
  logic        has_south;
  logic        has_north;
  logic        block_last;
  logic        is_quad;
  logic [1:0]  sweep_distance;
  logic        dead;
  logic [5:0]  offset;
  logic [2:0]  step_next;
  logic        row_end;

  logic [1:0]  cell_free_sweep;
  logic [11:0] cell_free_block;
  logic [5:0]  cell_free_offset;
  logic [6:0]  cells_taken;
  logic [6:0]  cells_freed;
  logic [1:0]  quad_free_sweep;
  logic [11:0] quad_free_block;
  logic [3:0]  quad_free_rank;
  logic [4:0]  quads_taken;
  logic [4:0]  quads_freed;
  logic [1:0]  cell_free_distance;
  logic [1:0]  quad_free_distance;
  logic        cell_dead;
  logic        quad_dead;
  logic        free_has_south;
  logic        free_has_north;
  logic        free_block_last;
  logic [5:0]  free_offset_next;
  logic        free_offset_wrap;
  logic [3:0]  quad_rank_count;
  logic [11:0] position_planes;
  logic [11:0] cell_free_planes;
  logic [11:0] quad_free_planes;

  // Give each walk the plane count of the sweep that it is in
  // A walk can still be in the previous sweep's sequence after a start has
  // loaded the new count. One in the next sweep's sequence uses the running
  // count, which is safe because the cell pool ends that walk in block 1, before
  // the first place where the count matters.
  function automatic logic [11:0] walk_planes(input logic [1:0] walk_sweep);
    logic [1:0] distance;
    distance = walk_sweep - sweep;
    return distance[1] ? planes_previous : planes;
  endfunction

  assign position_planes = walk_planes(position_sweep);
  assign cell_free_planes = walk_planes(cell_free_sweep);
  assign quad_free_planes = walk_planes(quad_free_sweep);

  assign side_reset = !rst_n || !link_up;

  // Input queue behind the pin register
  assign head_valid = spill_count != '0 || flit_valid;
  assign head = (spill_count != '0) ? spill[0] : flit_data;
  assign backlog = spill_count != '0;
  assign backlog_level = spill_count;

  always_ff @(posedge clk) begin
    if (side_reset) begin
      spill_count <= '0;
    end else begin
      spill_count <= spill_count + 3'(flit_valid) - 3'(consume);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < SPILL_DEPTH; n++) begin
      if (consume && spill_count != '0 && n + 1 < SPILL_DEPTH) begin
        spill[n] <= spill[n + 1];
      end
      if (flit_valid && 32'(spill_count) - 32'(consume) == n) begin
        spill[n] <= flit_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!side_reset) begin
      assert (!(flit_valid && 32'(spill_count) == SPILL_DEPTH && !consume));
    end
  end

  // Block 0 carries only south-quarter cells, block Z only north-quarter cells
  assign has_south = position_block != position_planes;
  assign has_north = position_block != '0;
  assign block_last = position_block == position_planes;
  assign is_quad = step == STEP_SOUTH_QUAD || step == STEP_NORTH_QUAD;
  assign sweep_distance = position_sweep - sweep;
  assign dead = sweep_distance[1] || (sweep_distance == 2'd0 && (!running || !enable));

  // Store every live flit at its slot
  always_comb begin
    case (step)
      STEP_FIRST: offset = 6'd0;
      STEP_SOUTH: offset = 6'd1 + {1'b0, row, 1'b0};
      STEP_NORTH: offset = 6'd2 + {1'b0, row, 1'b0};
      default: offset = 6'd33;
    endcase
  end

  assign need_write = head_valid && !dead;
  assign consume = head_valid && (dead || grant);
  assign write = consume && !dead;
  assign write_data = head;

  always_comb begin
    if (step == STEP_SOUTH_QUAD) begin
      write_address = 8'(QUAD_BASE) + {3'b000, quad_slot, 3'b000} + 8'(row[3:2]);
    end else if (step == STEP_NORTH_QUAD) begin
      write_address = 8'(QUAD_BASE) + {3'b000, quad_slot, 3'b100} + 8'(row[3:2]);
    end else begin
      write_address = 8'(CELL_BASE) + 8'(cell_slot) * 8'd34 + 8'(offset);
    end
  end

  // Pass the corner values on to the transmitters
  assign first_relay_valid = consume && !dead && step == STEP_SOUTH && row == 4'd0;
  assign last_relay_valid = consume && !dead && step == STEP_NORTH && row == 4'd15;

  // Select the value by position alone, so that it waits on no flit decode
  assign relay_value = (step == STEP_SOUTH) ? head[47:32] : head[63:48];

  // Choose the next flit of the block
  always_comb begin
    step_next = STEP_FIRST;
    row_end = 1'b0;
    case (step)
      STEP_FIRST: step_next = STEP_SOUTH;
      STEP_SOUTH: begin
        if (row[1:0] == 2'd3) begin
          step_next = STEP_SOUTH_QUAD;
        end else if (has_north) begin
          step_next = STEP_NORTH;
        end else begin
          row_end = 1'b1;
        end
      end
      STEP_SOUTH_QUAD: begin
        if (has_north) begin
          step_next = STEP_NORTH;
        end else begin
          row_end = 1'b1;
        end
      end
      STEP_NORTH: begin
        if (row[1:0] == 2'd3) begin
          step_next = STEP_NORTH_QUAD;
        end else begin
          row_end = 1'b1;
        end
      end
      STEP_NORTH_QUAD: begin
        if (row == 4'd15) begin
          step_next = STEP_LAST;
        end else begin
          row_end = 1'b1;
        end
      end
      default: row_end = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (side_reset) begin
      position_sweep <= sweep + 2'd1;
      position_block <= '0;
      row <= '0;
      step <= STEP_FIRST;
      cells_done <= '0;
      quads_done <= '0;
      cell_slot <= '0;
      quad_slot <= '0;
      cell_slot_base <= '0;
      quad_slot_base <= '0;
    end else if (consume) begin
      if (is_quad) begin
        quads_done <= quads_done + 4'd1;
      end else begin
        cells_done <= offset + 6'd1;
      end
      if (!row_end) begin
        step <= step_next;
      end else if (row != 4'd15) begin
        row <= row + 4'd1;
        step <= has_south ? STEP_SOUTH : STEP_NORTH;
      end else begin
        row <= '0;
        cells_done <= '0;
        quads_done <= '0;
        cell_slot <= (cell_slot == 2'd2) ? 2'd0 : cell_slot + 2'd1;
        quad_slot <= quad_slot + 2'd1;
        if (block_last) begin
          position_block <= '0;
          position_sweep <= position_sweep + 2'd1;
          step <= STEP_FIRST;
          if (position_sweep[0]) begin
            cell_slot_base[1:0] <= (cell_slot == 2'd2) ? 2'd0 : cell_slot + 2'd1;
            quad_slot_base[1:0] <= quad_slot + 2'd1;
          end else begin
            cell_slot_base[3:2] <= (cell_slot == 2'd2) ? 2'd0 : cell_slot + 2'd1;
            quad_slot_base[3:2] <= quad_slot + 2'd1;
          end
        end else begin
          position_block <= position_block + 12'd1;
          step <= (position_block + 12'd1 == position_planes) ? STEP_NORTH : STEP_FIRST;
        end
      end
    end
  end

  // Free cell-pool flits in order once their last target has been read
  assign free_has_south = cell_free_block != cell_free_planes;
  assign free_has_north = cell_free_block != '0;
  assign free_block_last = cell_free_block == cell_free_planes;

  always_comb begin
    free_offset_next = cell_free_offset + 6'd1;
    free_offset_wrap = 1'b0;
    if (cell_free_offset == 6'd33) begin
      free_offset_wrap = 1'b1;
    end else if (cell_free_offset[0] && !free_has_north) begin
      free_offset_next = cell_free_offset + 6'd2;
      free_offset_wrap = cell_free_offset == 6'd31;
    end else if (!cell_free_offset[0] && cell_free_offset != 6'd0 && cell_free_offset != 6'd32 &&
                 !free_has_south) begin
      free_offset_next = cell_free_offset + 6'd2;
    end
  end

  assign cell_free_distance = cell_free_sweep - sweep;
  assign cell_dead = cell_free_distance[1] ||
                     (cell_free_distance == 2'd0 &&
                      (!running || !enable || cell_free_block < cell_limit_block ||
                       (cell_free_block == cell_limit_block &&
                        cell_free_offset < cell_limit_offset)));
  assign cell_freed = cells_taken != cells_freed && cell_dead;

  always_ff @(posedge clk) begin
    if (side_reset) begin
      cells_taken <= '0;
      cells_freed <= '0;
      cell_free_sweep <= sweep + 2'd1;
      cell_free_block <= '0;
      cell_free_offset <= '0;
    end else begin
      cells_taken <= cells_taken + 7'(consume && !is_quad);
      if (cell_freed) begin
        cells_freed <= cells_freed + 7'd1;
        if (!free_offset_wrap) begin
          cell_free_offset <= free_offset_next;
        end else if (free_block_last) begin
          cell_free_block <= '0;
          cell_free_sweep <= cell_free_sweep + 2'd1;
          cell_free_offset <= '0;
        end else begin
          cell_free_block <= cell_free_block + 12'd1;
          cell_free_offset <= (cell_free_block + 12'd1 == cell_free_planes) ? 6'd2 : 6'd0;
        end
      end
    end
  end

  // Free quad flits likewise, four per end block and eight per middle block
  assign quad_rank_count = (quad_free_block == '0 || quad_free_block == quad_free_planes) ? 4'd4 :
                                                                                          4'd8;
  assign quad_free_distance = quad_free_sweep - sweep;
  assign quad_dead = quad_free_distance[1] ||
                     (quad_free_distance == 2'd0 &&
                      (!running || !enable || quad_free_block < quad_limit_block ||
                       (quad_free_block == quad_limit_block && quad_free_rank < quad_limit_rank)));
  assign quad_freed = quads_taken != quads_freed && quad_dead;

  always_ff @(posedge clk) begin
    if (side_reset) begin
      quads_taken <= '0;
      quads_freed <= '0;
      quad_free_sweep <= sweep + 2'd1;
      quad_free_block <= '0;
      quad_free_rank <= '0;
    end else begin
      quads_taken <= quads_taken + 5'(consume && is_quad);
      if (quad_freed) begin
        quads_freed <= quads_freed + 5'd1;
        if (quad_free_rank + 4'd1 != quad_rank_count) begin
          quad_free_rank <= quad_free_rank + 4'd1;
        end else begin
          quad_free_rank <= '0;
          if (quad_free_block == quad_free_planes) begin
            quad_free_block <= '0;
            quad_free_sweep <= quad_free_sweep + 2'd1;
          end else begin
            quad_free_block <= quad_free_block + 12'd1;
          end
        end
      end
    end
  end

endmodule
