// Halo unit
module lbm_halo_unit (
  input  logic         clk,
  input  logic         rst_n,

  output logic         halo_n_tx_valid,
  output logic [63:0]  halo_n_tx_data,
  input  logic [1:0]   halo_n_tx_credit,
  input  logic         halo_n_tx_ready,
  input  logic         halo_n_rx_valid,
  input  logic [63:0]  halo_n_rx_data,
  output logic [1:0]   halo_n_rx_credit,
  output logic         halo_n_rx_ready,

  output logic         halo_e_tx_valid,
  output logic [63:0]  halo_e_tx_data,
  input  logic [1:0]   halo_e_tx_credit,
  input  logic         halo_e_tx_ready,
  input  logic         halo_e_rx_valid,
  input  logic [63:0]  halo_e_rx_data,
  output logic [1:0]   halo_e_rx_credit,
  output logic         halo_e_rx_ready,

  output logic         halo_s_tx_valid,
  output logic [63:0]  halo_s_tx_data,
  input  logic [1:0]   halo_s_tx_credit,
  input  logic         halo_s_tx_ready,
  input  logic         halo_s_rx_valid,
  input  logic [63:0]  halo_s_rx_data,
  output logic [1:0]   halo_s_rx_credit,
  output logic         halo_s_rx_ready,

  output logic         halo_w_tx_valid,
  output logic [63:0]  halo_w_tx_data,
  input  logic [1:0]   halo_w_tx_credit,
  input  logic         halo_w_tx_ready,
  input  logic         halo_w_rx_valid,
  input  logic [63:0]  halo_w_rx_data,
  output logic [1:0]   halo_w_rx_credit,
  output logic         halo_w_rx_ready,

  input  logic         sweep_start,
  input  logic         sweep_active,
  input  logic [11:0]  cfg_planes,
  input  logic [3:0]   cfg_halo_enable,
  input  logic         go,
  output logic [18:0]  frame_next,
  output logic         halo_ready,
  output logic [511:0] halo_xb_data,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [511:0] beat_data,
  input  logic [1:0]   beat_quarter,
  input  logic [15:0]  beat_row,
  input  logic [3:0]   beat_index,
  input  logic         beat_leave,
  input  logic [1:0]   beat_next_quarter,
  input  logic [3:0]   beat_next_row,
  input  logic [3:0]   beat_next_index,
  output logic [3:0]   link_up,
  output logic [3:0]   link_up_held,
  output logic         link_error,
  output logic         transmit_idle,
  input  logic         abort_drop
);

  // Sides in the order of the enable bits
  localparam int W = 0;
  localparam int S = 1;
  localparam int E = 2;
  localparam int N = 3;

  localparam logic [15:0] SOLID = 16'h8000;
  localparam logic [63:0] SOLID_WORD = {4{SOLID}};
  localparam int OUT_PLANE_BASE = 72;
  localparam int CELL_BASE = 120;
  localparam int QUAD_BASE = 222;
  localparam int RETURN_SPACING = 80;
  localparam int SPILL_DEPTH = 4;

  function automatic logic [1:0] modulo3(input logic [11:0] number);
    logic [4:0] digits;
    digits = '0;
    for (int d = 0; d < 6; d++) begin
      digits = digits + 5'(number[2 * d +: 2]);
    end
    return 2'(digits % 5'd3);
  endfunction

  function automatic logic [1:0] slot_add(input logic [1:0] slot, input logic [1:0] step);
    logic [2:0] sum;
    sum = 3'(slot) + 3'(step);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Register the pins
  logic        rx_valid_pin [4];
  logic [63:0] rx_data_pin [4];
  logic [1:0]  tx_credit_pin [4];
  logic        tx_ready_pin [4];
  logic        tx_valid_out [4];
  logic [63:0] tx_data_out [4];
  logic [1:0]  rx_credit_out [4];
  logic        rx_ready_out [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_pin <= '{default: 1'b0};
      tx_credit_pin <= '{default: 2'b00};
      tx_ready_pin <= '{default: 1'b0};
    end else begin
      rx_valid_pin <= '{halo_w_rx_valid, halo_s_rx_valid, halo_e_rx_valid, halo_n_rx_valid};
      tx_credit_pin <= '{halo_w_tx_credit, halo_s_tx_credit, halo_e_tx_credit, halo_n_tx_credit};
      tx_ready_pin <= '{halo_w_tx_ready, halo_s_tx_ready, halo_e_tx_ready, halo_n_tx_ready};
    end
  end

  always_ff @(posedge clk) begin
    rx_data_pin <= '{halo_w_rx_data, halo_s_rx_data, halo_e_rx_data, halo_n_rx_data};
  end

  assign halo_w_tx_valid = tx_valid_out[W];
  assign halo_w_tx_data = tx_data_out[W];
  assign halo_w_rx_credit = rx_credit_out[W];
  assign halo_w_rx_ready = rx_ready_out[W];
  assign halo_s_tx_valid = tx_valid_out[S];
  assign halo_s_tx_data = tx_data_out[S];
  assign halo_s_rx_credit = rx_credit_out[S];
  assign halo_s_rx_ready = rx_ready_out[S];
  assign halo_e_tx_valid = tx_valid_out[E];
  assign halo_e_tx_data = tx_data_out[E];
  assign halo_e_rx_credit = rx_credit_out[E];
  assign halo_e_rx_ready = rx_ready_out[E];
  assign halo_n_tx_valid = tx_valid_out[N];
  assign halo_n_tx_data = tx_data_out[N];
  assign halo_n_rx_credit = rx_credit_out[N];
  assign halo_n_rx_ready = rx_ready_out[N];

  // Capture the sweep configuration
  // Reset the plane count to its maximum and load it only at the start. The
  // captured count is unknown before the first sweep, and a neighbour that
  // starts first must not have its first blocks taken for the end of a sweep.
  // The receivers walk the previous sweep's flits with that sweep's count,
  // which is kept after the start.
  logic [11:0] planes;
  logic [11:0] planes_previous;
  logic [3:0]  enable;
  logic        start_q;
  logic [1:0]  sweep;
  logic        running;

  assign running = sweep_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      planes <= '1;
      planes_previous <= '1;
      enable <= '0;
      start_q <= 1'b0;
      sweep <= '0;
    end else begin
      start_q <= sweep_start;
      if (sweep_start) begin
        planes <= cfg_planes;
        planes_previous <= planes;
        enable <= cfg_halo_enable;
        sweep <= sweep + 2'd1;
      end
    end
  end

  // Drop the receivers for 32 cycles after an aborted sweep
  logic [5:0] drop_count;
  logic       drop;

  assign drop = drop_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (abort_drop) begin
      drop_count <= 6'd32;
    end else if (drop) begin
      drop_count <= drop_count - 6'd1;
    end
  end

  // Run the four links
  logic       send_cell [4];
  logic       send_quad [4];
  logic       freed_cell [4];
  logic       freed_quad [4];
  logic [3:0] return_request;
  logic [3:0] return_grant;
  logic       cell_credit_ok [4];
  logic       quad_credit_ok [4];
  logic [3:0] tx_active;

  for (genvar s = 0; s < 4; s++) begin : g_link
    lbm_halo_link #(
      .CELL_POOL ((s == S || s == N) ? 72 : 40)
    ) u_link (
      .clk            (clk),
      .rst_n          (rst_n),
      .drop           (drop),
      .tx_ready_pin   (tx_ready_pin[s]),
      .tx_credit_pin  (tx_credit_pin[s]),
      .send_cell      (send_cell[s]),
      .send_quad      (send_quad[s]),
      .freed_cell     (freed_cell[s]),
      .freed_quad     (freed_quad[s]),
      .return_grant   (return_grant[s]),
      .return_request (return_request[s]),
      .rx_ready       (rx_ready_out[s]),
      .rx_credit      (rx_credit_out[s]),
      .link_up        (link_up[s]),
      .link_up_held   (link_up_held[s]),
      .cell_credit_ok (cell_credit_ok[s]),
      .quad_credit_ok (quad_credit_ok[s])
    );
  end

  // Send on every side whose link is up at the start, enabled or not
  // Both ends then count one flit sequence per sweep on every link that is up,
  // so a side's enable can change between sweeps without a receiver losing
  // track of which sweep the arriving flits belong to. A link that comes up
  // during a sweep waits for the next start, and one that drops stops its
  // transmitter until then, so that no transmitter holds beats for a sweep
  // that it does not send.
  logic [3:0] sending;
  logic [3:0] dropped;

  assign tx_active = link_up & (start_q ? 4'b1111 : sending);
  assign dropped = start_q ? 4'b0000 : sending & ~link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 4'b0000;
    end else begin
      sending <= tx_active;
    end
  end

  // Return full pools to the w and e sides together, then to s and n
  // Two sides that refill at one flit per cycle already fill both macros'
  // write ports, so the pairs are spaced by the burst length of a pair.
  logic [6:0] return_wait;

  always_comb begin
    return_grant = 4'b0000;
    if (return_wait == '0) begin
      if (return_request[W] || return_request[E]) begin
        return_grant = return_request & 4'b0101;
      end else begin
        return_grant = return_request & 4'b1010;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_wait <= '0;
    end else if (return_grant != 4'b0000) begin
      return_wait <= 7'(RETURN_SPACING);
    end else if (return_wait != '0) begin
      return_wait <= return_wait - 7'd1;
    end
  end

  // Flag an enabled or sending side that is down during a sweep
  logic error_condition;
  logic error_condition_q;

  assign error_condition = running && !sweep_start && ((enable & ~link_up) | dropped) != 4'b0000;
  assign link_error = error_condition && !error_condition_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_condition_q <= 1'b0;
    end else begin
      error_condition_q <= error_condition;
    end
  end

  // Track frames and frame cycles
  // The sweep controller decodes its frame flags from this count as well.
  logic [18:0] frame_current;
  logic        frame_valid;
  logic [3:0]  frame_cycle;
  logic        go_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_next <= '0;
      frame_valid <= 1'b0;
      frame_cycle <= 4'd15;
      go_q <= 1'b0;
    end else begin
      go_q <= go;
      if (sweep_start) begin
        frame_next <= '0;
        frame_valid <= 1'b0;
      end else if (go) begin
        frame_next <= frame_next + 19'd1;
        frame_valid <= 1'b1;
      end
      if (go) begin
        frame_cycle <= 4'd1;
      end else if (frame_cycle != 4'd15) begin
        frame_cycle <= frame_cycle + 4'd1;
      end
    end
  end

  // Number the running frame, valid once a frame has started
  assign frame_current = frame_next - 19'd1;

  // Decode the row and column positions of the next frame
  logic [19:0] south_time;
  logic [19:0] north_time;
  // The column position within the plane is tracked by the prefetch itself
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] east_time;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        south_row_next;
  logic        north_row_next;
  logic        west_column_next;
  logic        east_column_next;
  logic [11:0] south_plane_next;
  logic [11:0] north_plane_next;
  logic [11:0] west_plane_next;
  logic [11:0] east_plane_next;

  assign south_time = 20'(frame_next) - 20'd70;
  assign north_time = 20'(frame_next) - 20'd194;
  assign east_time = 20'(frame_next) - 20'd77;
  assign south_plane_next = south_time[17:6];
  assign north_plane_next = north_time[17:6];
  assign west_plane_next = south_time[17:6];
  assign east_plane_next = east_time[17:6];
  assign south_row_next = !south_time[19] && south_time[5:3] == 3'd0 && south_time[18] == 1'b0 &&
                          south_plane_next < planes;
  assign north_row_next = !north_time[19] && north_time[5:3] == 3'd0 && north_time[18] == 1'b0 &&
                          north_plane_next < planes;
  assign west_column_next = !south_time[19] && south_time[1:0] == 2'd0 && south_time[18] == 1'b0 &&
                            west_plane_next <= planes;
  assign east_column_next = !east_time[19] && east_time[1:0] == 2'd0 && east_time[18] == 1'b0 &&
                            east_plane_next <= planes;

  // Receive
  logic        row_busy_0;
  logic        row_busy_1;
  logic        need_0 [4];
  logic        need_1 [4];
  logic [2:0]  queue_level [4];
  logic [3:0]  write_grant;
  logic        left_0;
  logic        left_1;
  logic        row_need_in_plane [2];
  logic        row_need_out_plane [2];
  logic        column_need [2];
  logic        row_in_plane_write [2];
  logic [7:0]  row_in_plane_address [2];
  logic [63:0] row_in_plane_data [2];
  logic        row_out_plane_write [2];
  logic [7:0]  row_out_plane_address [2];
  logic [63:0] row_out_plane_data [2];
  logic [1:0]  row_sweep [2];
  logic [11:0] row_plane [2];
  logic [5:0]  row_index [2];
  logic [3:0]  row_slot_base [2];
  logic        row_first_relay [2];
  logic        row_last_relay [2];
  logic [15:0] row_relay_value [2];
  logic [11:0] row_cell_limit_plane [2];
  logic [5:0]  row_cell_limit_index [2];
  logic [11:0] row_quad_limit_plane [2];
  logic [2:0]  row_quad_limit_index [2];
  logic        row_backlog [2];

  logic        column_write [2];
  logic [7:0]  column_write_address [2];
  logic [63:0] column_write_data [2];
  logic [1:0]  column_sweep [2];
  logic [11:0] column_block [2];
  logic [5:0]  column_cells_done [2];
  logic [3:0]  column_quads_done [2];
  logic [3:0]  column_cell_base [2];
  logic [3:0]  column_quad_base [2];
  logic        column_first_relay [2];
  logic        column_last_relay [2];
  logic [15:0] column_relay_value [2];
  logic [11:0] column_cell_limit_block [2];
  logic [5:0]  column_cell_limit_offset [2];
  logic [11:0] column_quad_limit_block [2];
  logic [3:0]  column_quad_limit_rank [2];
  logic        column_backlog [2];

  // Row receivers: index 0 is s (words for m1 and m0), index 1 is n (m0 and m1)
  for (genvar r = 0; r < 2; r++) begin : g_row_rx
    localparam int SIDE = (r == 0) ? S : N;
    lbm_halo_rx_row #(
      .OUT_PLANE_BASE (OUT_PLANE_BASE),
      .SPILL_DEPTH    (SPILL_DEPTH)
    ) u_rx (
      .clk               (clk),
      .rst_n             (rst_n),
      .link_up           (link_up[SIDE]),
      .flit_valid        (rx_valid_pin[SIDE]),
      .flit_data         (rx_data_pin[SIDE]),
      .planes            (planes),
      .planes_previous   (planes_previous),
      .enable            (enable[SIDE]),
      .sweep             (sweep),
      .running           (running),
      .need_in_plane     (row_need_in_plane[r]),
      .need_out_plane    (row_need_out_plane[r]),
      .grant             (write_grant[r]),
      .in_plane_write    (row_in_plane_write[r]),
      .in_plane_address  (row_in_plane_address[r]),
      .in_plane_data     (row_in_plane_data[r]),
      .out_plane_write   (row_out_plane_write[r]),
      .out_plane_address (row_out_plane_address[r]),
      .out_plane_data    (row_out_plane_data[r]),
      .position_sweep    (row_sweep[r]),
      .position_plane    (row_plane[r]),
      .position_index    (row_index[r]),
      .slot_base         (row_slot_base[r]),
      .first_relay_valid (row_first_relay[r]),
      .last_relay_valid  (row_last_relay[r]),
      .relay_value       (row_relay_value[r]),
      .cell_limit_plane  (row_cell_limit_plane[r]),
      .cell_limit_index  (row_cell_limit_index[r]),
      .quad_limit_plane  (row_quad_limit_plane[r]),
      .quad_limit_index  (row_quad_limit_index[r]),
      .cell_freed        (freed_cell[SIDE]),
      .quad_freed        (freed_quad[SIDE]),
      .backlog           (row_backlog[r]),
      .backlog_level     (queue_level[r])
    );
  end

  // Column receivers: index 0 is w (m0), index 1 is e (m1)
  for (genvar c = 0; c < 2; c++) begin : g_column_rx
    localparam int SIDE = (c == 0) ? W : E;
    lbm_halo_rx_col #(
      .CELL_BASE   (CELL_BASE),
      .QUAD_BASE   (QUAD_BASE),
      .SPILL_DEPTH (SPILL_DEPTH)
    ) u_rx (
      .clk               (clk),
      .rst_n             (rst_n),
      .link_up           (link_up[SIDE]),
      .flit_valid        (rx_valid_pin[SIDE]),
      .flit_data         (rx_data_pin[SIDE]),
      .planes            (planes),
      .planes_previous   (planes_previous),
      .enable            (enable[SIDE]),
      .sweep             (sweep),
      .running           (running),
      .need_write        (column_need[c]),
      .grant             (write_grant[2 + c]),
      .write             (column_write[c]),
      .write_address     (column_write_address[c]),
      .write_data        (column_write_data[c]),
      .position_sweep    (column_sweep[c]),
      .position_block    (column_block[c]),
      .cells_done        (column_cells_done[c]),
      .quads_done        (column_quads_done[c]),
      .cell_slot_base    (column_cell_base[c]),
      .quad_slot_base    (column_quad_base[c]),
      .first_relay_valid (column_first_relay[c]),
      .last_relay_valid  (column_last_relay[c]),
      .relay_value       (column_relay_value[c]),
      .cell_limit_block  (column_cell_limit_block[c]),
      .cell_limit_offset (column_cell_limit_offset[c]),
      .quad_limit_block  (column_quad_limit_block[c]),
      .quad_limit_rank   (column_quad_limit_rank[c]),
      .cell_freed        (freed_cell[SIDE]),
      .quad_freed        (freed_quad[SIDE]),
      .backlog           (column_backlog[c]),
      .backlog_level     (queue_level[2 + c])
    );
  end

  // Grant the write ports left after the row reads, fullest queues first
  // The s side writes its in-plane words to m1 and its next-plane and quad
  // words to m0, the n side the other way round. A flit that completes words
  // in both macros is taken only when both are free.
  assign need_0[0] = row_need_out_plane[0];
  assign need_1[0] = row_need_in_plane[0];
  assign need_0[1] = row_need_in_plane[1];
  assign need_1[1] = row_need_out_plane[1];
  assign need_0[2] = column_need[0];
  assign need_1[2] = 1'b0;
  assign need_0[3] = 1'b0;
  assign need_1[3] = column_need[1];

  always_comb begin
    logic free_0;
    logic free_1;
    free_0 = !row_busy_0;
    free_1 = !row_busy_1;
    write_grant = 4'b0000;
    for (int level = SPILL_DEPTH; level >= 0; level--) begin
      for (int r = 0; r < 4; r++) begin
        if (!write_grant[r] && 32'(queue_level[r]) == level && (need_0[r] || need_1[r]) &&
            (!need_0[r] || free_0) && (!need_1[r] || free_1)) begin
          write_grant[r] = 1'b1;
          free_0 = free_0 && !need_0[r];
          free_1 = free_1 && !need_1[r];
        end
      end
    end
    left_0 = free_0;
    left_1 = free_1;
  end

  // Prefetch the column values
  logic        fetch_request [2];
  logic [7:0]  fetch_address [2];
  logic        fetch_grant [2];
  logic [15:0] stage [2][10];
  logic        stage_full [2];
  logic [18:0] stage_frame [2];
  logic [63:0] read_data_0;
  logic [63:0] read_data_1;

  assign fetch_grant[0] = fetch_request[0] && left_0;
  assign fetch_grant[1] = fetch_request[1] && left_1;

  for (genvar c = 0; c < 2; c++) begin : g_fetch
    localparam int SIDE = (c == 0) ? W : E;
    lbm_halo_fetch #(
      .FRAME_OFFSET ((c == 0) ? 70 : 77),
      .CELL_BASE    (CELL_BASE),
      .QUAD_BASE    (QUAD_BASE)
    ) u_fetch (
      .clk               (clk),
      .rst_n             (rst_n),
      .start             (start_q),
      .planes            (planes),
      .enable            (enable[SIDE]),
      .sweep             (sweep),
      .frame_valid       (frame_valid),
      .frame_current     (frame_current),
      .frame_cycle       (frame_cycle),
      .rx_sweep          (column_sweep[c]),
      .rx_block          (column_block[c]),
      .rx_cells_done     (column_cells_done[c]),
      .rx_quads_done     (column_quads_done[c]),
      .cell_slot_base    (column_cell_base[c]),
      .quad_slot_base    (column_quad_base[c]),
      .request           (fetch_request[c]),
      .address           (fetch_address[c]),
      .grant             (fetch_grant[c]),
      .read_data         (c == 0 ? read_data_0 : read_data_1),
      .stage             (stage[c]),
      .full              (stage_full[c]),
      .target_frame      (stage_frame[c]),
      .cell_limit_block  (column_cell_limit_block[c]),
      .cell_limit_offset (column_cell_limit_offset[c]),
      .quad_limit_block  (column_quad_limit_block[c]),
      .quad_limit_rank   (column_quad_limit_rank[c])
    );
  end

  // Latch the row positions of the frame at its go
  // The running frame's row plane and group follow from its number, so only
  // those bits of its times are read.
  logic        row_active [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] south_time_now;
  logic [19:0] north_time_now;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] row_plane_now [2];
  logic [2:0]  row_group [2];
  logic [1:0]  row_slot [2];
  logic        row_next_solid [2];
  logic        row_previous_solid [2];
  logic        row_disabled [2];
  logic        column_active [2];
  logic        column_south_real [2];
  logic        column_north_real [2];
  logic [11:0] row_plane_next [2];
  logic [2:0]  row_group_next [2];
  logic [1:0]  row_base [2];

  assign row_plane_next[0] = south_plane_next;
  assign row_plane_next[1] = north_plane_next;
  assign row_group_next[0] = south_time[2:0];
  assign row_group_next[1] = north_time[2:0];

  assign south_time_now = 20'(frame_current) - 20'd70;
  assign north_time_now = 20'(frame_current) - 20'd194;
  assign row_plane_now[0] = south_time_now[17:6];
  assign row_plane_now[1] = north_time_now[17:6];
  assign row_group[0] = south_time_now[2:0];
  assign row_group[1] = north_time_now[2:0];

  for (genvar r = 0; r < 2; r++) begin : g_row_frame
    localparam int SIDE = (r == 0) ? S : N;
    assign row_base[r] = sweep[0] ? row_slot_base[r][3:2] : row_slot_base[r][1:0];
    always_ff @(posedge clk) begin
      if (!rst_n || sweep_start) begin
        row_active[r] <= 1'b0;
      end else if (go) begin
        row_active[r] <= (r == 0) ? south_row_next : north_row_next;
        row_slot[r] <= slot_add(row_base[r], modulo3(row_plane_next[r]));
        row_next_solid[r] <= row_plane_next[r] + 12'd1 >= planes;
        row_previous_solid[r] <= row_plane_next[r] == '0;
        row_disabled[r] <= !enable[SIDE];
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_column_frame
    always_ff @(posedge clk) begin
      if (!rst_n || sweep_start) begin
        column_active[c] <= 1'b0;
      end else if (go) begin
        column_active[c] <= (c == 0) ? west_column_next : east_column_next;
        column_south_real[c] <= ((c == 0) ? west_plane_next : east_plane_next) < planes;
        column_north_real[c] <= ((c == 0) ? west_plane_next : east_plane_next) != '0;
      end
    end
  end

  // Fixed read cycles: pairs 2, 4 and 5 from each side's own macro, pairs 8 and 9 from the other
  logic        row_cycle_own;
  logic        row_cycle_other;
  logic [1:0]  row_kind;
  logic        row_read [2];
  logic [7:0]  row_read_address [2];

  assign row_cycle_own = frame_valid && (frame_cycle == 4'd2 || frame_cycle == 4'd4 ||
                                         frame_cycle == 4'd5);
  assign row_cycle_other = frame_valid && (frame_cycle == 4'd8 || frame_cycle == 4'd9);
  assign row_kind = (frame_cycle == 4'd2) ? 2'd0 : (frame_cycle == 4'd4) ? 2'd1 : 2'd2;
  assign row_busy_1 = (row_active[0] && row_cycle_own) || (row_active[1] && row_cycle_other);
  assign row_busy_0 = (row_active[1] && row_cycle_own) || (row_active[0] && row_cycle_other);

  // The n side reads its plus word in cycle 4 and its minus word in cycle 5
  for (genvar r = 0; r < 2; r++) begin : g_row_read
    logic [1:0] kind;
    assign kind = (r == 1 && row_kind != 2'd0) ? 2'd3 - row_kind : row_kind;
    always_comb begin
      if (row_cycle_own) begin
        row_read[r] = row_active[r] && !row_disabled[r];
        row_read_address[r] = 8'(row_slot[r]) * 8'd24 + 8'(kind) * 8'd8 + 8'(row_group[r]);
      end else if ((r == 0) == (frame_cycle == 4'd8)) begin
        row_read[r] = row_active[r] && !row_disabled[r] && !row_previous_solid[r];
        row_read_address[r] = 8'(OUT_PLANE_BASE) + 8'(slot_add(row_slot[r], 2'd2)) * 8'd16 + 8'd8 +
                              8'(row_group[r]);
      end else begin
        row_read[r] = row_active[r] && !row_disabled[r] && !row_next_solid[r];
        row_read_address[r] = 8'(OUT_PLANE_BASE) + 8'(slot_add(row_slot[r], 2'd1)) * 8'd16 +
                              8'(row_group[r]);
      end
      if (!row_cycle_own && !row_cycle_other) begin
        row_read[r] = 1'b0;
      end
    end
  end

  // Drive the macro ports
  logic        ram_enable [2];
  logic        ram_write [2];
  logic [7:0]  ram_address [2];
  logic [63:0] ram_data [2];

  always_comb begin
    ram_enable[0] = 1'b1;
    ram_write[0] = 1'b0;
    ram_data[0] = row_out_plane_data[0];
    if (row_busy_0) begin
      ram_enable[0] = row_cycle_own ? row_read[1] : row_read[0];
      ram_address[0] = row_cycle_own ? row_read_address[1] : row_read_address[0];
    end else if (row_out_plane_write[0]) begin
      ram_write[0] = 1'b1;
      ram_address[0] = row_out_plane_address[0];
    end else if (row_in_plane_write[1]) begin
      ram_write[0] = 1'b1;
      ram_address[0] = row_in_plane_address[1];
      ram_data[0] = row_in_plane_data[1];
    end else if (column_write[0]) begin
      ram_write[0] = 1'b1;
      ram_address[0] = column_write_address[0];
      ram_data[0] = column_write_data[0];
    end else begin
      ram_enable[0] = fetch_grant[0];
      ram_address[0] = fetch_address[0];
    end
  end

  always_comb begin
    ram_enable[1] = 1'b1;
    ram_write[1] = 1'b0;
    ram_data[1] = row_in_plane_data[0];
    if (row_busy_1) begin
      ram_enable[1] = row_cycle_own ? row_read[0] : row_read[1];
      ram_address[1] = row_cycle_own ? row_read_address[0] : row_read_address[1];
    end else if (row_in_plane_write[0]) begin
      ram_write[1] = 1'b1;
      ram_address[1] = row_in_plane_address[0];
    end else if (row_out_plane_write[1]) begin
      ram_write[1] = 1'b1;
      ram_address[1] = row_out_plane_address[1];
      ram_data[1] = row_out_plane_data[1];
    end else if (column_write[1]) begin
      ram_write[1] = 1'b1;
      ram_address[1] = column_write_address[1];
      ram_data[1] = column_write_data[1];
    end else begin
      ram_enable[1] = fetch_grant[1];
      ram_address[1] = fetch_address[1];
    end
  end

  lbm_sram_256x64 u_halo_ram0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_data[0]),
    .read_data  (read_data_0)
  );

  lbm_sram_256x64 u_halo_ram1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_data[1]),
    .read_data  (read_data_1)
  );

  // Release row flits after the frame that read their last target
  for (genvar r = 0; r < 2; r++) begin : g_row_limit
    always_ff @(posedge clk) begin
      if (!rst_n || sweep_start) begin
        row_cell_limit_plane[r] <= '0;
        row_cell_limit_index[r] <= '0;
        row_quad_limit_plane[r] <= '0;
        row_quad_limit_index[r] <= '0;
      end else if (row_active[r] && frame_valid && frame_cycle == 4'd10) begin
        if (row_group[r] == 3'd7) begin
          row_cell_limit_plane[r] <= row_plane_now[r] + 12'd1;
          row_cell_limit_index[r] <= '0;
        end else begin
          row_cell_limit_plane[r] <= row_plane_now[r];
          row_cell_limit_index[r] <= {1'b0, row_group[r], 2'b00} + 6'd4;
        end
        if (row_plane_now[r] != '0) begin
          row_quad_limit_plane[r] <= (row_group[r] == 3'd7) ? row_plane_now[r] :
                                                              row_plane_now[r] - 12'd1;
          row_quad_limit_index[r] <= row_group[r] + 3'd1;
        end
      end
    end
  end

  // Relay values between receivers and transmitters
  // Queue 0/1: w low/high, 2/3: e low/high, 4/5: s low/high, 6/7: n low/high
  logic        relay_push [8];
  logic [15:0] relay_value [8];
  logic        relay_pop [8];
  logic        relay_valid [8];
  logic [15:0] relay_head [8];
  logic        relay_clear [8];
  logic [1:0]  relay_sweep [8];
  logic        relay_drop [8];
  logic [15:0] relay_input [4];

  // Register each receiver's relay value for the two queues it feeds
  // Two receivers can take a relay flit in one cycle, so no register is
  // shared between receivers.
  always_ff @(posedge clk) begin
    relay_input <= '{row_relay_value[0], row_relay_value[1], column_relay_value[0],
                     column_relay_value[1]};
  end

  assign relay_push[0] = row_first_relay[0];
  assign relay_value[0] = relay_input[0];
  assign relay_push[1] = row_first_relay[1];
  assign relay_value[1] = relay_input[1];
  assign relay_push[2] = row_last_relay[0];
  assign relay_value[2] = relay_input[0];
  assign relay_push[3] = row_last_relay[1];
  assign relay_value[3] = relay_input[1];
  assign relay_push[4] = column_first_relay[0];
  assign relay_value[4] = relay_input[2];
  assign relay_push[5] = column_first_relay[1];
  assign relay_value[5] = relay_input[3];
  assign relay_push[6] = column_last_relay[0];
  assign relay_value[6] = relay_input[2];
  assign relay_push[7] = column_last_relay[1];
  assign relay_value[7] = relay_input[3];
  assign relay_sweep[0] = row_sweep[0];
  assign relay_sweep[1] = row_sweep[1];
  assign relay_sweep[2] = row_sweep[0];
  assign relay_sweep[3] = row_sweep[1];
  assign relay_sweep[4] = column_sweep[0];
  assign relay_sweep[5] = column_sweep[1];
  assign relay_sweep[6] = column_sweep[0];
  assign relay_sweep[7] = column_sweep[1];

  for (genvar q = 0; q < 8; q++) begin : g_relay
    localparam int TARGET = (q < 2) ? W : (q < 4) ? E : (q < 6) ? S : N;
    localparam int SOURCE = (q < 4) ? ((q % 2 == 0) ? S : N) : ((q % 2 == 0) ? W : E);

    // Keep the values of a sweep that has not started, because a neighbour
    // that starts first sends them before this tile knows its enables. Drop
    // them at the start if the target's link is down or the sweep reads the
    // source as solid, and drop those of a running sweep that the target does
    // not send.
    assign relay_drop[q] = running && relay_sweep[q] == sweep && !tx_active[TARGET];
    assign relay_clear[q] = !rst_n || !link_up[SOURCE] ||
                            (start_q && (!link_up[TARGET] || !enable[SOURCE]));

    // A row side's 72 credits cover its first flits of three planes while the
    // transmitter waits for its first relay; a column side's 40 cover two.
    lbm_halo_relay_fifo #(
      .DEPTH ((q < 4) ? 3 : 2)
    ) u_fifo (
      .clk        (clk),
      .clear      (relay_clear[q]),
      .push       (relay_push[q] && !relay_drop[q]),
      .push_value (relay_value[q]),
      .pop        (relay_pop[q]),
      .head_valid (relay_valid[q]),
      .head_value (relay_head[q])
    );
  end

  // Transmit
  logic tx_ready [4];
  logic tx_idle [4];
  logic beat_take;

  assign beat_ready = tx_ready[W] && tx_ready[S] && tx_ready[E] && tx_ready[N];
  assign beat_take = beat_valid && beat_ready;

  // Queue four cells on each row side
  // The queue takes a row's first beats while the transmitter waits for the
  // plane's relay low, which the neighbour sends only as its credits allow.
  for (genvar s = 0; s < 4; s++) begin : g_tx
    localparam int LOW = (s == W) ? 0 : (s == E) ? 2 : (s == S) ? 4 : 6;
    localparam int LOW_SOURCE = (s == W || s == E) ? S : W;
    localparam int HIGH_SOURCE = (s == W || s == E) ? N : E;

    // Keep the relay sources' solid flags beside the transmitter
    // Each pair follows the captured enables exactly, loaded in the same
    // cycle, so that the transmitter's emit logic starts at a register of its
    // own. Synthesis would merge the copies, so each is kept.
    logic low_solid;
    logic high_solid;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_solid <= 1'b1;
        high_solid <= 1'b1;
      end else if (sweep_start) begin
        low_solid <= !cfg_halo_enable[LOW_SOURCE];
        high_solid <= !cfg_halo_enable[HIGH_SOURCE];
      end
    end

    lbm_halo_tx #(
      .ROW_SIDE       ((s == S || s == N) ? 1 : 0),
      .QUARTER_FIRST  ((s == W || s == S) ? 0 : (s == E) ? 1 : 2),
      .QUARTER_SECOND ((s == W || s == N) ? (s == W ? 2 : 3) : (s == E) ? 3 : 1),
      .LINE           ((s == N) ? 15 : 0),
      .BEAT_INDEX     ((s == E) ? 9 : 0),
      .RECORD_BASE    ((s == E) ? 13 : 0),
      .OFFSET_0       ((s == W) ? 12 : (s == E) ? 13 : (s == S) ? 16 : 17),
      .OFFSET_1       ((s == W) ? 2 : (s == E) ? 1 : (s == S) ? 4 : 3),
      .OFFSET_2       ((s == W) ? 8 : (s == E) ? 9 : (s == S) ? 8 : 10),
      .OFFSET_3       ((s == W) ? 10 : (s == E) ? 7 : (s == S) ? 9 : 7),
      .OFFSET_QUAD    ((s == W) ? 14 : (s == E) ? 11 : (s == S) ? 18 : 15),
      .QUEUE_DEPTH    (4)
    ) u_tx (
      .clk              (clk),
      .rst_n            (rst_n),
      .active           (tx_active[s]),
      .start            (start_q),
      .start_next       (sweep_start),
      .planes           (planes),
      .beat_valid       (beat_valid),
      .beat_take        (beat_take),
      .beat_quarter     (beat_quarter),
      .beat_row         (beat_row),
      .beat_index       (beat_index),
      .beat_data        (beat_data),
      .beat_leave       (beat_leave),
      .next_quarter     (beat_next_quarter),
      .next_row         (beat_next_row),
      .next_index       (beat_next_index),
      .ready            (tx_ready[s]),
      .relay_low_valid  (relay_valid[LOW]),
      .relay_low_solid  (low_solid),
      .relay_low_value  (relay_head[LOW]),
      .relay_high_valid (relay_valid[LOW + 1]),
      .relay_high_solid (high_solid),
      .relay_high_value (relay_head[LOW + 1]),
      .relay_low_pop    (relay_pop[LOW]),
      .relay_high_pop   (relay_pop[LOW + 1]),
      .cell_credit_ok   (cell_credit_ok[s]),
      .quad_credit_ok   (quad_credit_ok[s]),
      .send_cell        (send_cell[s]),
      .send_quad        (send_quad[s]),
      .tx_valid         (tx_valid_out[s]),
      .tx_data          (tx_data_out[s]),
      .idle             (tx_idle[s])
    );
  end

  assign transmit_idle = tx_idle[W] && tx_idle[S] && tx_idle[E] && tx_idle[N];

  // Ready when every tile-edge value of the next frame is stored or staged
  logic [11:0] row_need_plane [2];
  logic [5:0]  row_need_index [2];
  logic        row_arrived [2];
  logic        row_ok [2];
  logic        column_ok [2];
  logic [1:0]  row_distance [2];
  logic        ready_next;
  logic        ready_q;

  for (genvar r = 0; r < 2; r++) begin : g_row_ready
    localparam int SIDE = (r == 0) ? S : N;
    always_comb begin
      if (row_plane_next[r] + 12'd1 < planes) begin
        row_need_plane[r] = row_plane_next[r] + 12'd1;
        row_need_index[r] = 6'd5 * 6'(row_group_next[r]) + 6'd4;
      end else begin
        row_need_plane[r] = row_plane_next[r];
        row_need_index[r] = (row_group_next[r] == 3'd7) ? 6'd40 :
                                                          6'd5 * 6'(row_group_next[r]) + 6'd6;
      end
    end
    assign row_distance[r] = row_sweep[r] - sweep;
    assign row_arrived[r] = row_distance[r] == 2'd1 ||
                            (row_distance[r] == 2'd0 &&
                             (row_plane[r] > row_need_plane[r] ||
                              (row_plane[r] == row_need_plane[r] &&
                               row_index[r] > row_need_index[r])));
    assign row_ok[r] = !((r == 0) ? south_row_next : north_row_next) || !enable[SIDE] ||
                       row_arrived[r];
  end

  assign column_ok[0] = !west_column_next || (stage_full[0] && stage_frame[0] == frame_next);
  assign column_ok[1] = !east_column_next || (stage_full[1] && stage_frame[1] == frame_next);

  assign ready_next = !running ||
                      (row_ok[0] && row_ok[1] && column_ok[0] && column_ok[1] &&
                       !row_backlog[0] && !row_backlog[1] && !column_backlog[0] &&
                       !column_backlog[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign halo_ready = ready_q && !go_q && !start_q;

  // Present the tile-edge words, pair k in frame cycle k+1
  // The s and n words come straight from the macro outputs, read one cycle
  // earlier, so halo_xb_data must be registered by its receiver.
  logic [63:0] south_word;
  logic [63:0] north_word;
  logic        row_late;

  assign row_late = frame_cycle == 4'd9 || frame_cycle == 4'd10;

  always_comb begin
    south_word = row_late ? read_data_0 : read_data_1;
    north_word = row_late ? read_data_1 : read_data_0;
    if (row_disabled[0] || (frame_cycle == 4'd9 && row_previous_solid[0]) ||
        (frame_cycle == 4'd10 && row_next_solid[0])) begin
      south_word = SOLID_WORD;
    end
    if (row_disabled[1] || (frame_cycle == 4'd10 && row_previous_solid[1]) ||
        (frame_cycle == 4'd9 && row_next_solid[1])) begin
      north_word = SOLID_WORD;
    end
  end

  always_comb begin
    logic       row_cycle;
    logic [3:0] column_value;
    halo_xb_data = '0;
    row_cycle = frame_cycle == 4'd3 || frame_cycle == 4'd5 || frame_cycle == 4'd6 || row_late;

    // Row words
    // Select the quarter by comparison and write it with constant part-selects.
    // Yosys writes a variable part-select on the left as a select with a
    // negative base, which Verilator reads as zero or as the wrong bits.
    for (int q = 0; q < 2; q++) begin
      if (frame_valid && row_cycle && row_active[0] && row_group[0][2] == 1'(q)) begin
        if (frame_cycle == 4'd6) begin
          halo_xb_data[128 * q + 64 +: 64] = south_word;
        end else begin
          halo_xb_data[128 * q +: 64] = south_word;
        end
      end
      if (frame_valid && row_cycle && row_active[1] && row_group[1][2] == 1'(q)) begin
        if (frame_cycle == 4'd6) begin
          halo_xb_data[256 + 128 * q +: 64] = north_word;
        end else begin
          halo_xb_data[256 + 128 * q + 64 +: 64] = north_word;
        end
      end
    end

    // Column values override the corner elements of the rows
    column_value = 4'd15;
    case (frame_cycle)
      4'd2: column_value = 4'd0;
      4'd5: column_value = 4'd1;
      4'd6: column_value = 4'd2;
      4'd7: column_value = 4'd4;
      4'd8: column_value = 4'd3;
      default: column_value = 4'd15;
    endcase
    if (frame_valid && column_value != 4'd15 && column_active[0]) begin
      if (column_south_real[0]) begin
        halo_xb_data[0 +: 16] = stage[0][column_value];
      end
      if (column_north_real[0]) begin
        halo_xb_data[256 +: 16] = stage[0][5 + 32'(column_value)];
      end
    end

    // Show the e side's plus value in pair 4, minus in 5, next in 6 and previous in 7
    case (frame_cycle)
      4'd2: column_value = 4'd0;
      4'd5: column_value = 4'd2;
      4'd6: column_value = 4'd1;
      4'd7: column_value = 4'd3;
      4'd8: column_value = 4'd4;
      default: column_value = 4'd15;
    endcase
    if (frame_valid && column_value != 4'd15 && column_active[1]) begin
      if (column_south_real[1]) begin
        halo_xb_data[128 + 112 +: 16] = stage[1][column_value];
      end
      if (column_north_real[1]) begin
        halo_xb_data[384 + 112 +: 16] = stage[1][5 + 32'(column_value)];
      end
    end
  end

endmodule
