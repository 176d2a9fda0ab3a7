// Halo receiver for a row side (s or n)
module lbm_halo_rx_row #(
  parameter int OUT_PLANE_BASE = 72,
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
  output logic        need_in_plane,
  output logic        need_out_plane,
  input  logic        grant,
  output logic        in_plane_write,
  output logic [7:0]  in_plane_address,
  output logic [63:0] in_plane_data,
  output logic        out_plane_write,
  output logic [7:0]  out_plane_address,
  output logic [63:0] out_plane_data,
  output logic [1:0]  position_sweep,
  output logic [11:0] position_plane,
  output logic [5:0]  position_index,
  output logic [3:0]  slot_base,
  output logic        first_relay_valid,
  output logic        last_relay_valid,
  output logic [15:0] relay_value,
  input  logic [11:0] cell_limit_plane,
  input  logic [5:0]  cell_limit_index,
  input  logic [11:0] quad_limit_plane,
  input  logic [2:0]  quad_limit_index,
  output logic        cell_freed,
  output logic        quad_freed,
  output logic        backlog,
  output logic [2:0]  backlog_level
);

  localparam logic [1:0] STEP_FIRST = 2'd0;
  localparam logic [1:0] STEP_BODY = 2'd1;
  localparam logic [1:0] STEP_LAST = 2'd2;

  logic        side_reset;
  logic [63:0] spill [SPILL_DEPTH];
  logic [2:0]  spill_count;
  logic        head_valid;
  logic [63:0] head;
  logic        consume;

  logic [1:0]  step;
  logic [2:0]  group;
  logic [2:0]  member;
  logic [1:0]  slot;
  logic        is_cell;
  logic        is_quad;
  logic        dead;
  logic [1:0]  sweep_distance;
  logic [15:0] value [4];

  logic [15:0] part [8];

  logic [1:0]  cell_free_sweep;
  logic [11:0] cell_free_plane;
  logic [5:0]  cell_free_index;
  logic [6:0]  cells_taken;
  logic [6:0]  cells_freed;
  logic [1:0]  quad_free_sweep;
  logic [11:0] quad_free_plane;
  logic [2:0]  quad_free_index;
  logic [4:0]  quads_taken;
  logic [4:0]  quads_freed;
  logic [1:0]  cell_free_distance;
  logic [1:0]  quad_free_distance;
  logic        cell_dead;
  logic        quad_dead;
  logic [11:0] position_planes;
  logic [11:0] cell_free_planes;
  logic [11:0] quad_free_planes;

  // Give each walk the plane count of the sweep that it is in
  // A walk can still be in the previous sweep's sequence after a start has
  // loaded the new count. One in the next sweep's sequence uses the running
  // count, which is safe because the cell pool ends that walk in plane 2, before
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

  // Classify the head flit
  for (genvar e = 0; e < 4; e++) begin : g_value
    assign value[e] = head[16 * e +: 16];
  end

  assign is_cell = step == STEP_BODY && member != 3'd4;
  assign is_quad = step == STEP_BODY && member == 3'd4;
  assign sweep_distance = position_sweep - sweep;
  assign dead = sweep_distance[1] || (sweep_distance == 2'd0 && (!running || !enable));

  // Decide which macros the completed words need
  always_comb begin
    need_in_plane = 1'b0;
    need_out_plane = 1'b0;
    if (is_cell) begin
      need_in_plane = (member == 3'd0 && group != 3'd0) || member == 3'd2 || member == 3'd3;
      need_out_plane = member == 3'd3;
    end
    if (is_quad) begin
      need_in_plane = group == 3'd7;
      need_out_plane = 1'b1;
    end
    if (dead || !head_valid) begin
      need_in_plane = 1'b0;
      need_out_plane = 1'b0;
    end
  end

  assign consume = head_valid && (!(need_in_plane || need_out_plane) || grant);
  assign in_plane_write = consume && need_in_plane;
  assign out_plane_write = consume && need_out_plane;

  // Assemble the completed words
  always_comb begin
    in_plane_address = 8'(slot) * 8'd24 + 8'd16 + 8'(group);
    in_plane_data = {16'h0000, part[0], part[6], part[7]};
    if (is_cell) begin
      case (member)
        3'd0: begin
          in_plane_address = 8'(slot) * 8'd24 + 8'd16 + 8'(group) - 8'd1;
          in_plane_data = {value[2], part[0], part[6], part[7]};
        end
        3'd2: begin
          in_plane_address = 8'(slot) * 8'd24 + 8'd8 + 8'(group);
          in_plane_data = {value[3], part[6], part[2], part[1]};
        end
        default: begin
          in_plane_address = 8'(slot) * 8'd24 + 8'(group);
          in_plane_data = {value[1], part[1], part[4], part[0]};
        end
      endcase
    end
  end

  always_comb begin
    out_plane_address = 8'(OUT_PLANE_BASE) + 8'(slot) * 8'd16 + 8'(group);
    out_plane_data = {value[0], part[2], part[5], part[3]};
    if (is_quad) begin
      out_plane_address = 8'(OUT_PLANE_BASE) + 8'(slot) * 8'd16 + 8'd8 + 8'(group);
      out_plane_data = head;
    end
  end

  // Collect element values of the open words
  // A word's elements come from four consecutive cells, and between two
  // flits of a group at most eight values wait for their words. Each
  // register therefore takes a second value in the flit that writes out its
  // first, by member:
  //   part 0: same 0 (member 0), plus 2 (member 3)
  //   part 1: same 2 (member 2), minus 0 (member 3 and the first relay flit)
  //   part 2: minus 1 (member 0), next 2 (member 2)
  //   part 3: next 0, part 4: same 1, part 5: next 1
  //   part 6: minus 2 (member 1), plus 1 (member 2)
  //   part 7: plus 0 (member 1)
  always_ff @(posedge clk) begin
    if (consume && step == STEP_FIRST) begin
      part[1] <= value[3];
    end
    if (consume && is_cell) begin
      case (member)
        3'd0: begin
          part[0] <= value[1];
          part[2] <= value[3];
          part[3] <= value[0];
        end
        3'd1: begin
          part[4] <= value[1];
          part[5] <= value[0];
          part[6] <= value[3];
          part[7] <= value[2];
        end
        3'd2: begin
          part[1] <= value[1];
          part[2] <= value[0];
          part[6] <= value[2];
        end
        default: begin
          part[0] <= value[2];
          part[1] <= value[3];
        end
      endcase
    end
  end

  // Pass the corner values on to the transmitters
  assign first_relay_valid = consume && !dead && is_cell && group == 3'd0 && member == 3'd0;
  assign last_relay_valid = consume && !dead && is_cell && group == 3'd7 && member == 3'd3;

  // Select the value by position alone, so that it waits on no flit decode
  assign relay_value = (group == 3'd0) ? value[2] : value[3];

  // Walk the flit order of a plane
  always_comb begin
    case (step)
      STEP_FIRST: position_index = 6'd0;
      STEP_LAST: position_index = 6'd41;
      default: position_index = 6'd1 + 6'(group) * 6'd5 + 6'(member);
    endcase
  end

  always_ff @(posedge clk) begin
    if (side_reset) begin
      position_sweep <= sweep + 2'd1;
      position_plane <= '0;
      step <= STEP_FIRST;
      group <= '0;
      member <= '0;
      slot <= '0;
      slot_base <= '0;
    end else if (consume) begin
      case (step)
        STEP_FIRST: begin
          step <= STEP_BODY;
          group <= '0;
          member <= '0;
        end
        STEP_BODY: begin
          if (member != 3'd4) begin
            member <= member + 3'd1;
          end else if (group != 3'd7) begin
            group <= group + 3'd1;
            member <= '0;
          end else begin
            step <= STEP_LAST;
          end
        end
        default: begin
          step <= STEP_FIRST;
          slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
          if (position_plane == position_planes - 12'd1) begin
            position_plane <= '0;
            position_sweep <= position_sweep + 2'd1;
            if (position_sweep[0]) begin
              slot_base[1:0] <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
            end else begin
              slot_base[3:2] <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
            end
          end else begin
            position_plane <= position_plane + 12'd1;
          end
        end
      endcase
    end
  end

  // Free cell-pool flits in order once their last target has been read
  assign cell_free_distance = cell_free_sweep - sweep;
  assign cell_dead = cell_free_distance[1] ||
                     (cell_free_distance == 2'd0 &&
                      (!running || !enable || cell_free_plane < cell_limit_plane ||
                       (cell_free_plane == cell_limit_plane &&
                        cell_free_index < cell_limit_index)));
  assign cell_freed = cells_taken != cells_freed && cell_dead;

  always_ff @(posedge clk) begin
    if (side_reset) begin
      cells_taken <= '0;
      cells_freed <= '0;
      cell_free_sweep <= sweep + 2'd1;
      cell_free_plane <= '0;
      cell_free_index <= '0;
    end else begin
      cells_taken <= cells_taken + 7'(consume && !is_quad);
      if (cell_freed) begin
        cells_freed <= cells_freed + 7'd1;
        if (cell_free_index != 6'd33) begin
          cell_free_index <= cell_free_index + 6'd1;
        end else begin
          cell_free_index <= '0;
          if (cell_free_plane == cell_free_planes - 12'd1) begin
            cell_free_plane <= '0;
            cell_free_sweep <= cell_free_sweep + 2'd1;
          end else begin
            cell_free_plane <= cell_free_plane + 12'd1;
          end
        end
      end
    end
  end

  // Free quad flits likewise
  assign quad_free_distance = quad_free_sweep - sweep;
  assign quad_dead = quad_free_distance[1] ||
                     (quad_free_distance == 2'd0 &&
                      (!running || !enable || quad_free_plane < quad_limit_plane ||
                       (quad_free_plane == quad_limit_plane &&
                        quad_free_index < quad_limit_index)));
  assign quad_freed = quads_taken != quads_freed && quad_dead;

  always_ff @(posedge clk) begin
    if (side_reset) begin
      quads_taken <= '0;
      quads_freed <= '0;
      quad_free_sweep <= sweep + 2'd1;
      quad_free_plane <= '0;
      quad_free_index <= '0;
    end else begin
      quads_taken <= quads_taken + 5'(consume && is_quad);
      if (quad_freed) begin
        quads_freed <= quads_freed + 5'd1;
        quad_free_index <= quad_free_index + 3'd1;
        if (quad_free_index == 3'd7) begin
          if (quad_free_plane == quad_free_planes - 12'd1) begin
            quad_free_plane <= '0;
            quad_free_sweep <= quad_free_sweep + 2'd1;
          end else begin
            quad_free_plane <= quad_free_plane + 12'd1;
          end
        end
      end
    end
  end

endmodule
