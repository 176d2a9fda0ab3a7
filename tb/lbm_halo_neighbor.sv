// Halo link neighbour model
module lbm_halo_neighbor #(
  parameter int SIDE = 0
) (
  input  logic        clk,
  output logic        rx_valid,
  output logic [63:0] rx_data,
  input  logic [1:0]  rx_credit,
  input  logic        rx_ready,
  input  logic        tx_valid,
  input  logic [63:0] tx_data,
  output logic [1:0]  tx_credit,
  output logic        tx_ready,
  input  logic        sweep_begin,
  input  logic        tile_rst_n,
  input  logic        tile_test_mode
);

  localparam int MAX_PLANES = 18;
  localparam int MAX_SEQUENCE_PLANES = 320;
  localparam int MAX_FLITS = 42 * MAX_SEQUENCE_PLANES;
  localparam int MAX_RECORDS = 1024 * MAX_PLANES;
  localparam int RING_RECORDS = 132 * MAX_PLANES;
  localparam int CELL = 0;
  localparam int QUAD = 1;
  localparam int RELAY_LOW = 2;
  localparam int RELAY_HIGH = 3;
  localparam int CELL_POOL = (SIDE == 1 || SIDE == 3) ? 72 : 40;
  localparam int QUAD_POOL = 24;
  localparam int CREDIT_RETURN_LIMIT = 300;
  localparam int RESET_CYCLES = 16;
  localparam int FAILURE_PRINTS = 12;
  localparam logic [303:0] SENTINEL = {19{16'hA55A}};
  localparam int SHIFT_X = SIDE == 0 ? -32 : (SIDE == 2 ? 32 : 0);
  localparam int SHIFT_Y = SIDE == 1 ? -32 : (SIDE == 3 ? 32 : 0);

  // Send policies
  localparam int SEND_ON_READ = 0;
  localparam int SEND_AHEAD = 1;

  // Case data
  logic [303:0] lattice [MAX_RECORDS + 1];
  logic [303:0] ring [RING_RECORDS + 1];
  int           planes = 0;
  int           sequence_planes = 0;
  logic [3:0]   enable = 4'hF;

  // Flits sent and expected
  int           send_kind [MAX_FLITS];
  int           send_plane [MAX_FLITS];
  int           send_pos [MAX_FLITS];
  int           send_time [MAX_FLITS];
  logic [63:0]  send_data [MAX_FLITS];
  int           send_total = 0;
  int           expect_kind [MAX_FLITS];
  int           expect_plane [MAX_FLITS];
  int           expect_pos [MAX_FLITS];
  logic [63:0]  expect_data [MAX_FLITS];
  int           expect_total = 0;

  // Behaviour set by the bench
  bit     present = 1'b0;
  bit     ready_request = 1'b1;
  bit     start_on_read = 1'b1;
  bit     late_start = 1'b0;
  int     lag = -1000000;
  int     send_percent = 100;
  int     pause_after = -1;
  int     pause_cycles = 0;
  int     credit_delay_min = 4;
  int     credit_delay_max = 4;
  int     credit_stall = 0;
  int     credit_cap = -1;
  int     credit_cap_hold = 0;
  bit     verbose = 1'b1;

  // Send policy
  // SEND_ON_READ begins each sweep's flits at the tile's first read of that sweep, or when the
  // bench calls begin_sweep, after the flits of the sweep before. SEND_AHEAD begins them as soon
  // as the sweep before has been sent, at most one sweep ahead of the tile's first reads, as a
  // neighbor that runs ahead would, and begins at most send_limit sequences (-1 for no limit).
  int     send_policy = SEND_ON_READ;
  int     send_limit = -1;

  // Bursts
  // With burst_off_max above 0 the neighbor sends only in bursts of burst_on_min to
  // burst_on_max cycles, separated by gaps of burst_off_min to burst_off_max cycles.
  int     burst_on_min = 1;
  int     burst_on_max = 1;
  int     burst_off_min = 0;
  int     burst_off_max = 0;

  // State
  int     errors = 0;
  longint cycle = 0;
  int     reset_cycles = 0;
  bit     reset_quiet = 1'b1;
  bit     link_up = 1'b0;
  bit     was_up = 1'b0;
  bit     previous_tx_valid = 1'b0;
  int     rises = 0;
  longint rise_cycle = 0;
  bit     send_active = 1'b0;
  int     send_index = 0;
  longint send_origin = 0;
  longint pause_until = 0;
  bit     begin_pending = 1'b0;
  longint cap_release = -1;
  bit     cap_reached = 1'b0;
  int     sweeps_sent = 0;
  int     expect_index = 0;
  int     sweeps_received = 0;
  int     mismatches = 0;
  int     credit [2] = '{0, 0};
  int     returned_since_rise [2] = '{0, 0};
  int     granted [2] = '{0, 0};
  int     received [2] = '{0, 0};
  longint credit_due [2][$];
  int     tile_sweeps = 0;
  int     sequences_begun = 0;
  bit     burst_open = 1'b1;
  longint burst_switch = 0;

  // Sweep taken up at the next sequence boundary
  bit         send_queued = 1'b0;
  int         send_queued_planes = 0;
  bit         expect_queued = 1'b0;
  int         expect_queued_planes = 0;
  logic [3:0] expect_queued_enable = 4'hF;

  initial begin
    rx_valid = 1'b0;
    rx_data = '0;
    tx_credit = 2'b00;
    tx_ready = 1'b0;
  end

  function automatic string side_name();
    case (SIDE)
      0: return "w";
      1: return "s";
      2: return "e";
      default: return "n";
    endcase
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL halo %s at %0.1f ns: %s", side_name(), $realtime / 1ns, message);
  endtask

  function automatic int pool_size(input int pool);
    return pool == 0 ? CELL_POOL : QUAD_POOL;
  endfunction

  function automatic int pool_of(input int kind);
    return kind == QUAD ? 1 : 0;
  endfunction

  // Flit layouts
  function automatic int cell_direction(input int layout, input int element);
    case (layout)
      0: return element == 0 ? 12 : element == 1 ? 2 : element == 2 ? 8 : 10;
      1: return element == 0 ? 16 : element == 1 ? 4 : element == 2 ? 8 : 9;
      2: return element == 0 ? 13 : element == 1 ? 1 : element == 2 ? 9 : 7;
      default: return element == 0 ? 17 : element == 1 ? 3 : element == 2 ? 10 : 7;
    endcase
  endfunction

  function automatic int quad_direction(input int layout);
    case (layout)
      0: return 14;
      1: return 18;
      2: return 11;
      default: return 15;
    endcase
  endfunction

  function automatic int edge_x(input int layout, input int position);
    case (layout)
      0: return 0;
      2: return 31;
      default: return position;
    endcase
  endfunction

  function automatic int edge_y(input int layout, input int position);
    case (layout)
      1: return 0;
      3: return 31;
      default: return position;
    endcase
  endfunction

  function automatic int ring_index(input int x, input int y);
    if (x == -1) begin
      return y + 1;
    end
    if (x == 32) begin
      return 35 + y;
    end
    if (y == -1) begin
      return 68 + x;
    end
    return 100 + x;
  endfunction

  // Repeat the case's planes in a stretched sequence
  function automatic logic [303:0] record_at(input int x, input int y, input int sequence_plane);
    int plane;
    plane = sequence_plane % planes;
    if (x >= 0 && x < 32 && y >= 0 && y < 32) begin
      return lattice[1024 * plane + 32 * y + x];
    end
    return ring[132 * plane + ring_index(x, y)];
  endfunction

  function automatic logic [15:0] distribution(input logic [303:0] record, input int i);
    return record[16 * i +: 16];
  endfunction

  // Build the value of one flit
  function automatic logic [63:0] flit_value(input bit from_tile, input int kind, input int plane,
                                             input int position, input logic [3:0] side_enable);
    int           layout;
    int           dx;
    int           dy;
    int           relay_side;
    logic [63:0]  value;
    logic [303:0] record;
    logic [15:0]  relayed;
    layout = from_tile ? SIDE : SIDE ^ 2;
    dx = from_tile ? 0 : SHIFT_X;
    dy = from_tile ? 0 : SHIFT_Y;
    value = '0;
    case (kind)
      CELL: begin
        record = record_at(edge_x(layout, position) + dx, edge_y(layout, position) + dy, plane);
        for (int e = 0; e < 4; e++) begin
          value[16 * e +: 16] = distribution(record, cell_direction(layout, e));
        end
      end
      QUAD: begin
        for (int e = 0; e < 4; e++) begin
          record = record_at(edge_x(layout, position - 3 + e) + dx,
                             edge_y(layout, position - 3 + e) + dy, plane);
          value[16 * e +: 16] = distribution(record, quad_direction(layout));
        end
      end
      default: begin
        record = record_at(edge_x(layout, position) + dx, edge_y(layout, position) + dy, plane);
        relayed = distribution(record, cell_direction(layout, kind == RELAY_LOW ? 3 : 2));

        // Relay disabled sides as solid
        if (layout == 0 || layout == 2) begin
          relay_side = kind == RELAY_LOW ? 1 : 3;
        end else begin
          relay_side = kind == RELAY_LOW ? 0 : 2;
        end
        if (from_tile && !side_enable[relay_side]) begin
          relayed = 16'h8000;
        end
        if (kind == RELAY_LOW) begin
          value[63:48] = relayed;
        end else begin
          value[47:32] = relayed;
        end
      end
    endcase
    return value;
  endfunction

  task automatic append(input bit from_tile, input int kind, input int plane, input int position,
                        input int stream_time);
    if (from_tile) begin
      expect_kind[expect_total] = kind;
      expect_plane[expect_total] = plane;
      expect_pos[expect_total] = position;
      expect_total++;
    end else begin
      send_kind[send_total] = kind;
      send_plane[send_total] = plane;
      send_pos[send_total] = position;
      send_time[send_total] = stream_time;
      send_total++;
    end
  endtask

  // List flits in stream order
  task automatic build_sequence(input bit from_tile, input int plane_count);
    int layout;
    int plane;
    int step;
    int row;
    int slot;
    int stream_time;
    layout = from_tile ? SIDE : SIDE ^ 2;
    if (layout == 1 || layout == 3) begin
      // Rows by x
      for (int n = 0; n < 42 * plane_count; n++) begin
        plane = n / 42;
        step = n % 42;
        stream_time = 256 * plane + (layout == 3 ? 496 : 0);
        if (step == 0) begin
          append(from_tile, RELAY_LOW, plane, -1, stream_time);
        end else if (step == 41) begin
          append(from_tile, RELAY_HIGH, plane, 32, stream_time + 31);
        end else if ((step - 1) % 5 == 4) begin
          append(from_tile, QUAD, plane, 4 * ((step - 1) / 5) + 3,
                 stream_time + 4 * ((step - 1) / 5) + 3);
        end else begin
          append(from_tile, CELL, plane, 4 * ((step - 1) / 5) + (step - 1) % 5,
                 stream_time + 4 * ((step - 1) / 5) + (step - 1) % 5);
        end
      end
    end else begin
      // Columns by y, two planes interleaved
      for (int n = 0; n < 96 * (plane_count + 1); n++) begin
        plane = n / 96;
        row = n / 6 % 16;
        slot = n % 6;
        stream_time = 256 * plane + 16 * row + (layout == 2 ? 31 : 0);
        if (slot == 0 && plane < plane_count && row == 0) begin
          append(from_tile, RELAY_LOW, plane, -1, stream_time);
        end else if (slot == 1 && plane < plane_count) begin
          append(from_tile, CELL, plane, row, stream_time);
        end else if (slot == 2 && plane < plane_count && row % 4 == 3) begin
          append(from_tile, QUAD, plane, row, stream_time);
        end else if (slot == 3 && plane > 0) begin
          append(from_tile, CELL, plane - 1, 16 + row, stream_time);
        end else if (slot == 4 && plane > 0 && row % 4 == 3) begin
          append(from_tile, QUAD, plane - 1, 16 + row, stream_time);
        end else if (slot == 5 && plane > 0 && row == 15) begin
          append(from_tile, RELAY_HIGH, plane - 1, 32, stream_time);
        end
      end
    end
  endtask

  task automatic load_file(input string file_name, input int records, input bit is_ring,
                           output bit ok);
    int handle;
    ok = 1'b0;
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", file_name));
      return;
    end
    $fclose(handle);
    if (is_ring) begin
      for (int n = 0; n <= RING_RECORDS; n++) begin
        ring[n] = SENTINEL;
      end
      $readmemh(file_name, ring);
      ok = ring[records - 1] !== SENTINEL && ring[records] === SENTINEL;
    end else begin
      for (int n = 0; n <= MAX_RECORDS; n++) begin
        lattice[n] = SENTINEL;
      end
      $readmemh(file_name, lattice);
      ok = lattice[records - 1] !== SENTINEL && lattice[records] === SENTINEL;
    end
    if (!ok) begin
      fail($sformatf("%s does not hold %0d records", file_name, records));
    end
  endtask

  // List the flits of one direction and fill in their values
  task automatic build_send(input int plane_count);
    send_total = 0;
    build_sequence(1'b0, plane_count);
    for (int n = 0; n < send_total; n++) begin
      send_data[n] = flit_value(1'b0, send_kind[n], send_plane[n], send_pos[n], enable);
    end
  endtask

  task automatic build_expect(input int plane_count, input logic [3:0] side_enable);
    expect_total = 0;
    build_sequence(1'b1, plane_count);
    for (int n = 0; n < expect_total; n++) begin
      expect_data[n] = flit_value(1'b1, expect_kind[n], expect_plane[n], expect_pos[n], side_enable);
    end
  endtask

  task automatic build_flits();
    build_send(sequence_planes);
    build_expect(sequence_planes, enable);
  endtask

  task automatic load_case(input string name, input int plane_count, input logic [3:0] side_enable,
                           output bit ok);
    bit lattice_ok;
    bit ring_ok;
    ok = 1'b0;
    if (plane_count < 3 || plane_count > MAX_PLANES) begin
      fail($sformatf("plane count %0d outside 3..%0d", plane_count, MAX_PLANES));
      return;
    end
    planes = plane_count;
    enable = side_enable;
    load_file({"tests/cases/", name, "_in.hex"}, 1024 * planes, 1'b0, lattice_ok);
    load_file({"tests/cases/", name, "_ring.hex"}, 132 * planes, 1'b1, ring_ok);
    if (!lattice_ok || !ring_ok) begin
      return;
    end
    sequence_planes = planes;
    build_flits();
    ok = 1'b1;
  endtask

  // Stretch the flit sequences over more planes than the case holds
  task automatic stretch(input int plane_count, output bit ok);
    ok = 1'b0;
    if (plane_count < planes || plane_count > MAX_SEQUENCE_PLANES) begin
      fail($sformatf("sequence of %0d planes outside %0d..%0d", plane_count, planes,
                     MAX_SEQUENCE_PLANES));
      return;
    end
    sequence_planes = plane_count;
    build_flits();
    if (verbose) begin
      $display("halo %s: sequences stretched to %0d planes, %0d flits", side_name(),
               sequence_planes, send_total);
    end
    ok = 1'b1;
  endtask

  // Take up a sweep of another plane count or other enables at the next sequence boundary
  // The plane count is at most the case's, whose planes repeat beyond it. The flits that this
  // neighbor sends change with its next sequence, and those it expects once the tile's sequence
  // in progress is complete, so call this while the tile runs the sweep before.
  task automatic queue_sweep(input int plane_count, input logic [3:0] side_enable, output bit ok);
    ok = 1'b0;
    if (plane_count < 3 || plane_count > planes) begin
      fail($sformatf("queued sweep of %0d planes outside 3..%0d", plane_count, planes));
      return;
    end
    send_queued = 1'b1;
    send_queued_planes = plane_count;
    expect_queued = 1'b1;
    expect_queued_planes = plane_count;
    expect_queued_enable = side_enable;
    ok = 1'b1;
  endtask

  // Change the plane count and enables of the flits at once, between sequences
  task automatic use_sweep(input int plane_count, input logic [3:0] side_enable, output bit ok);
    ok = 1'b0;
    if (plane_count < 3 || plane_count > planes || send_active || expect_index != 0) begin
      fail($sformatf("sweep of %0d planes not taken up (%0d flits sent, %0d received)", plane_count,
                     send_index, expect_index));
      return;
    end
    enable = side_enable;
    sequence_planes = plane_count;
    build_flits();
    ok = 1'b1;
  endtask

  // Start sending this sweep's flits
  task automatic begin_sweep();
    if (send_queued) begin
      send_queued = 1'b0;
      sequence_planes = send_queued_planes;
      build_send(sequence_planes);
    end
    send_active = 1'b1;
    send_index = 0;
    send_origin = cycle;
    sequences_begun++;
  endtask

  // Return to the default behaviour
  task automatic restore_defaults();
    start_on_read = 1'b1;
    late_start = 1'b0;
    lag = -1000000;
    send_percent = 100;
    pause_after = -1;
    pause_until = 0;
    credit_delay_min = 4;
    credit_delay_max = 4;
    credit_stall = 0;
    credit_cap = -1;
    send_policy = SEND_ON_READ;
    send_limit = -1;
    burst_off_max = 0;
    burst_open = 1'b1;
  endtask

  // Send each sweep as soon as the one before is out
  task automatic send_ahead(input int sequences);
    send_policy = SEND_AHEAD;
    send_limit = sequences;
    sequences_begun = 0;
    tile_sweeps = 0;
  endtask

  // Send in bursts between gaps
  task automatic send_in_bursts(input int on_min, input int on_max, input int off_min,
                                input int off_max);
    burst_on_min = on_min;
    burst_on_max = on_max;
    burst_off_min = off_min;
    burst_off_max = off_max;
    burst_open = 1'b0;
    burst_switch = cycle;
  endtask

  function automatic int random_between(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  // End a pause before its time
  task automatic resume();
    pause_until = 0;
  endtask

  task automatic abort_link();
    send_active = 1'b0;
    begin_pending = 1'b0;
    cap_release = -1;
    expect_index = 0;
    for (int b = 0; b < 2; b++) begin
      credit[b] = 0;
      granted[b] = 0;
      received[b] = 0;
      returned_since_rise[b] = 0;
      credit_due[b].delete();
    end
  endtask

  // Check one flit from the tile
  task automatic receive_flit(input logic [63:0] data);
    int pool;
    if (data != expect_data[expect_index]) begin
      mismatches++;
      if (mismatches <= FAILURE_PRINTS) begin
        fail($sformatf("flit %0d (%s plane %0d position %0d) is %h, expected %h", expect_index,
                       expect_kind[expect_index] == CELL ? "cell" :
                       expect_kind[expect_index] == QUAD ? "quad" :
                       expect_kind[expect_index] == RELAY_LOW ? "relay low" : "relay high",
                       expect_plane[expect_index], expect_pos[expect_index], data,
                       expect_data[expect_index]));
      end
    end
    pool = pool_of(expect_kind[expect_index]);
    received[pool]++;
    if (pool == 0 && received[0] == credit_cap) begin
      cap_release = cycle + longint'(credit_cap_hold);
      cap_reached = 1'b1;
      if (verbose) begin
        $display("halo %s: tile used its %0d cell credits at %0.1f ns, holding credits for %0d cycles",
                 side_name(), credit_cap, $realtime / 1ns, credit_cap_hold);
      end
    end
    if (received[pool] > granted[pool]) begin
      fail($sformatf("tile sent flit %0d of pool %0d without a credit", expect_index, pool));
    end
    credit_due[pool].push_back(cycle + longint'(random_between(credit_delay_min, credit_delay_max)));
    expect_index++;
    if (expect_index == expect_total) begin
      expect_index = 0;
      sweeps_received++;
      if (verbose) begin
        $display("halo %s: all %0d flits of the tile received at %0.1f ns", side_name(),
                 expect_total, $realtime / 1ns);
      end
      if (expect_queued) begin
        expect_queued = 1'b0;
        enable = expect_queued_enable;
        build_expect(expect_queued_planes, enable);
      end
    end
  endtask

  always @(posedge clk) begin
    int pool;
    bit up;
    cycle <= cycle + 1;

    // Ignore the link until the tile's reset has acted
    // The tile's outputs are undefined in the test modes and in the first 16 core cycles
    // of a core reset, so the link counts as down from the reset's assertion until then.
    if (tile_test_mode) begin
      reset_cycles = 0;
      reset_quiet = 1'b1;
    end else if (!tile_rst_n && reset_cycles < RESET_CYCLES) begin
      reset_cycles++;
      reset_quiet = 1'b1;
    end else begin
      if (tile_rst_n) begin
        reset_cycles = 0;
      end
      reset_quiet = 1'b0;
    end
    up = rx_ready && tx_ready && !reset_quiet;
    link_up = up;

    // Follow the link state
    if (up && !was_up) begin
      abort_link();
      rises++;
      rise_cycle = cycle;
      for (int b = 0; b < 2; b++) begin
        for (int n = 0; n < pool_size(b); n++) begin
          credit_due[b].push_back(cycle);
        end
      end
    end
    if (!up && was_up) begin
      abort_link();
    end

    // Count the tile's credits
    if (up) begin
      for (int b = 0; b < 2; b++) begin
        if (rx_credit[b]) begin
          credit[b]++;
          returned_since_rise[b]++;
          if (credit[b] > pool_size(b)) begin
            fail($sformatf("tile returned %0d credits for pool %0d of %0d flits", credit[b], b,
                           pool_size(b)));
          end
        end
      end
      if (cycle == rise_cycle + longint'(CREDIT_RETURN_LIMIT)) begin
        for (int b = 0; b < 2; b++) begin
          if (returned_since_rise[b] < pool_size(b)) begin
            fail($sformatf("tile returned %0d of %0d credits of pool %0d after link-up",
                           returned_since_rise[b], pool_size(b), b));
          end
        end
      end
    end

    // Check the tile's flits
    if (tx_valid) begin
      if (up) begin
        if (previous_tx_valid) begin
          fail("tile sent flits in two consecutive cycles");
        end
        receive_flit(tx_data);
      end else if (!was_up && !reset_quiet) begin
        fail("tile sent a flit while the link was down");
      end
    end

    // Return credits
    // A cell-pool cap stops the returns at a set total until the tile has used them all
    // and the hold after that has passed.
    if (credit_cap >= 0 && cap_release >= 0 && cycle >= cap_release) begin
      credit_cap = -1;
    end
    for (int b = 0; b < 2; b++) begin
      if (up && credit_due[b].size() > 0 && credit_due[b][0] <= cycle &&
          !(b == 0 && credit_cap >= 0 && granted[0] >= credit_cap) &&
          !(credit_stall > 0 && int'($urandom_range(99)) < credit_stall)) begin
        void'(credit_due[b].pop_front());
        tx_credit[b] <= 1'b1;
        granted[b]++;
      end else begin
        tx_credit[b] <= 1'b0;
      end
    end

    // Start sending a sweep, after the last flit of the previous one if that is still going
    // A late start sends the previous sweep's flits first, from the tile's first read on.
    if (sweep_begin && up) begin
      tile_sweeps++;
    end
    if (send_policy == SEND_ON_READ && sweep_begin && start_on_read && up) begin
      if (send_active || late_start) begin
        begin_pending = 1'b1;
      end
      if (!send_active) begin
        begin_sweep();
      end
      late_start = 1'b0;
    end
    if (send_policy == SEND_AHEAD && up && !send_active && sequences_begun <= tile_sweeps &&
        (send_limit < 0 || sequences_begun < send_limit)) begin
      begin_sweep();
    end

    // Open and close the bursts
    if (burst_off_max > 0 && cycle >= burst_switch) begin
      burst_open = !burst_open;
      burst_switch = cycle + longint'(burst_open ? random_between(burst_on_min, burst_on_max) :
                                                   random_between(burst_off_min, burst_off_max));
    end

    // Send at most one flit every two cycles
    rx_valid <= 1'b0;
    if (up && send_active && send_index < send_total && cycle >= pause_until && !rx_valid &&
        (burst_off_max == 0 || burst_open)) begin
      pool = pool_of(send_kind[send_index]);
      if (credit[pool] > 0 &&
          cycle >= send_origin + longint'(send_time[send_index]) + longint'(lag) &&
          (send_percent >= 100 || int'($urandom_range(99)) < send_percent)) begin
        rx_valid <= 1'b1;
        rx_data <= send_data[send_index];
        credit[pool]--;
        send_index++;
        if (send_index == pause_after) begin
          pause_until = cycle + longint'(pause_cycles);
          pause_after = -1;
          if (verbose) begin
            $display("halo %s: pausing for %0d cycles at %0.1f ns", side_name(), pause_cycles,
                     $realtime / 1ns);
          end
        end
        if (send_index == send_total) begin
          send_active = 1'b0;
          sweeps_sent++;
          if (verbose) begin
            $display("halo %s: all %0d flits sent at %0.1f ns", side_name(), send_total,
                     $realtime / 1ns);
          end
          if (begin_pending) begin
            begin_pending = 1'b0;
            begin_sweep();
          end
        end
      end
    end

    if (!present) begin
      abort_link();
      rx_valid <= 1'b0;
      tx_credit <= 2'b00;
    end
    tx_ready <= present && ready_request;
    previous_tx_valid = tx_valid && up;
    was_up = up;
  end

  // Check the sweep's end
  // A side whose link is up sends every sweep's flits, also while it is disabled.
  task automatic check_sweep_end(input int sweeps_expected);
    if (!present || (!enable[SIDE] && !link_up)) begin
      return;
    end
    if (sweeps_received != sweeps_expected) begin
      fail($sformatf("tile sent %0d complete flit sequences, expected %0d (%0d flits into the next)",
                     sweeps_received, sweeps_expected, expect_index));
    end
    if (!enable[SIDE]) begin
      return;
    end
    if (sweeps_sent != sweeps_expected || send_active) begin
      fail($sformatf("neighbour sent %0d complete flit sequences, expected %0d", sweeps_sent,
                     sweeps_expected));
    end
    for (int b = 0; b < 2; b++) begin
      if (link_up && credit[b] != pool_size(b)) begin
        fail($sformatf("tile holds %0d flits of pool %0d after the sweep", pool_size(b) - credit[b],
                       b));
      end
    end
  endtask

  // Check the sequences of a sweep with the link up
  // The counts cover the time since the bench last cleared them, and every flit sent
  // must have been freed by then, stored for the sweep or discarded.
  task automatic check_sequences(input int received_expected, input int sent_expected);
    if (!link_up) begin
      fail("link down at the end of the sweep");
      return;
    end
    if (sweeps_received != received_expected) begin
      fail($sformatf("tile sent %0d complete flit sequences, expected %0d (%0d flits into the next)",
                     sweeps_received, received_expected, expect_index));
    end
    if (sweeps_sent != sent_expected || send_active) begin
      fail($sformatf("neighbour sent %0d complete flit sequences, expected %0d (%0d flits into the next)",
                     sweeps_sent, sent_expected, send_active ? send_index : 0));
    end
    for (int b = 0; b < 2; b++) begin
      if (credit[b] != pool_size(b)) begin
        fail($sformatf("tile holds %0d flits of pool %0d after the sweep", pool_size(b) - credit[b],
                       b));
      end
    end
  endtask

endmodule
