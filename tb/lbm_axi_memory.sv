// AXI memory model
module lbm_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  araddr,
  input  logic         arvalid,
  output logic         arready,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rvalid,
  input  logic         rready,
  input  logic [39:0]  awaddr,
  input  logic         awvalid,
  output logic         awready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  output logic         read_sequence_start
);

  localparam int MAX_PLANES = 18;
  localparam int ROW_BEATS = 19;
  localparam int PLANE_BEATS = 32 * ROW_BEATS;
  localparam int MAX_BEATS = MAX_PLANES * PLANE_BEATS;
  localparam int MAX_BYTES = 64 * MAX_BEATS;
  localparam int MAX_RECORDS = MAX_PLANES * 1024;
  localparam int MAX_OUTSTANDING = 128;
  localparam int SEAM_BEAT = 9;
  localparam logic [63:0] LOW_HALF = 64'h0000_0000_FFFF_FFFF;
  localparam logic [63:0] HIGH_HALF = 64'hFFFF_FFFF_0000_0000;
  localparam logic [303:0] SENTINEL = {19{16'hA55A}};
  localparam int FAILURE_PRINTS = 12;

  typedef struct {
    logic [39:0] address;
    longint      due;
    logic [1:0]  response;
  } read_entry_t;

  typedef struct {
    longint     due;
    logic [1:0] response;
  } write_entry_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strobe;
  } data_entry_t;

  // Lattices in memory byte order
  // Bytes rather than row vectors, whose wide part-selects bloat the Verilator build.
  logic [7:0]   source_bytes [MAX_BYTES];
  logic [7:0]   expected_bytes [MAX_BYTES];
  logic [7:0]   dest_bytes [2][MAX_BYTES];
  bit           dest_written [2][MAX_BYTES];
  logic [303:0] record_buffer [MAX_RECORDS + 1];

  // Configuration set by the bench
  int          planes = 0;
  logic [39:0] source_base = '0;
  logic [39:0] dest_base [2] = '{default: '0};
  bit          dest_enabled [2] = '{default: 1'b0};
  int          latency_min = 150;
  int          latency_max = 150;
  int          response_min = 4;
  int          response_max = 4;
  int          arready_stall = 0;
  int          rvalid_stall = 0;
  int          awready_stall = 0;
  int          wready_stall = 0;
  int          bvalid_stall = 0;
  int          read_error_at = -1;
  int          write_error_at = -1;
  int          last_response_delay = 0;
  bit          verbose = 1'b1;

  // Status seen by the bench
  int     errors = 0;
  longint cycle = 0;
  int     read_index = 0;
  int     read_total = 0;
  int     reads_accepted = 0;
  int     reads_returned = 0;
  int     writes_addressed = 0;
  int     writes_data = 0;
  int     writes_responded = 0;
  int     error_responses = 0;
  int     sweep_writes = 0;
  int     window_writes [2] = '{default: 0};
  int     quarter_writes [4] = '{default: 0};
  int     max_reads_outstanding = 0;
  int     max_writes_outstanding = 0;
  longint last_read_cycle = 0;
  longint longest_read_gap = 0;
  longint longest_rready_wait = 0;
  bit     request_seen = 1'b0;

  // Read order, in source beats
  int expected_read_beat [MAX_PLANES * 640];

  // Write order per quarter
  int write_row [2][4];
  int write_beat [2][4];
  int plane_bytes [2][MAX_PLANES];
  longint plane_cycle [2][MAX_PLANES];
  int order_failures [2] = '{default: 0};

  // Write log
  longint log_cycle [$];
  realtime log_time [$];
  int     log_bytes [$];
  int     log_quarter [$];

  read_entry_t  read_queue [$];
  write_entry_t response_queue [$];
  logic [39:0]  address_queue [$];
  data_entry_t  data_queue [$];

  // Previous cycle
  bit          previous_live = 1'b0;
  logic        previous_arvalid = 1'b0;
  logic        previous_arready = 1'b0;
  logic [39:0] previous_araddr = '0;
  logic        previous_awvalid = 1'b0;
  logic        previous_awready = 1'b0;
  logic [39:0] previous_awaddr = '0;
  logic        previous_wvalid = 1'b0;
  logic        previous_wready = 1'b0;
  logic [511:0] previous_wdata = '0;
  logic [63:0] previous_wstrb = '0;
  longint      rready_wait = 0;

  initial begin
    arready = 1'b0;
    rdata = '0;
    rresp = 2'b00;
    rvalid = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    bresp = 2'b00;
    bvalid = 1'b0;
    read_sequence_start = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL memory at %0.1f ns: %s", $realtime / 1ns, message);
  endtask

  // Load one lattice file
  task automatic load_lattice(input string file_name, input bit expected, output bit ok);
    int           handle;
    int           records;
    logic [303:0] record;
    ok = 1'b0;
    records = 1024 * planes;
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", file_name));
      return;
    end
    $fclose(handle);
    for (int n = 0; n <= MAX_RECORDS; n++) begin
      record_buffer[n] = SENTINEL;
    end
    $readmemh(file_name, record_buffer);
    if (record_buffer[records - 1] === SENTINEL || record_buffer[records] !== SENTINEL) begin
      fail($sformatf("%s does not hold %0d records", file_name, records));
      return;
    end
    for (int n = 0; n < records; n++) begin
      record = record_buffer[n];
      for (int k = 0; k < 38; k++) begin
        if (expected) begin
          expected_bytes[38 * n + k] = record[8 * k +: 8];
        end else begin
          source_bytes[38 * n + k] = record[8 * k +: 8];
        end
      end
    end
    ok = 1'b1;
  endtask

  // Build the read order
  task automatic build_read_order();
    int offset [4];
    int slot;
    int beat;
    int q;
    int row;
    int tile_row;
    offset = '{0, 1, 16, 17};
    read_total = 0;
    for (int n = 0; n < 40 * (16 * planes + 17); n++) begin
      slot = n / 40;
      beat = n / 4 % 10;
      q = n % 4;
      row = slot - offset[q];
      if (row >= 0 && row < 16 * planes) begin
        tile_row = 32 * (row / 16) + 16 * (q / 2) + row % 16;
        expected_read_beat[read_total] = ROW_BEATS * tile_row + (q % 2 == 1 ? SEAM_BEAT + beat : beat);
        read_total++;
      end
    end
  endtask

  task automatic load_case(input string name, input int plane_count, output bit ok);
    bit source_ok;
    bit expected_ok;
    ok = 1'b0;
    if (plane_count < 3 || plane_count > MAX_PLANES) begin
      fail($sformatf("plane count %0d outside 3..%0d", plane_count, MAX_PLANES));
      return;
    end
    planes = plane_count;
    load_lattice({"tests/cases/", name, "_in.hex"}, 1'b0, source_ok);
    load_lattice({"tests/cases/", name, "_out.hex"}, 1'b1, expected_ok);
    build_read_order();
    ok = source_ok && expected_ok;
  endtask

  // Clear a destination window
  task automatic clear_window(input int window, input logic [39:0] base);
    dest_base[window] = base;
    dest_enabled[window] = 1'b1;
    window_writes[window] = 0;
    order_failures[window] = 0;
    for (int n = 0; n < 64 * lattice_beats(); n++) begin
      dest_bytes[window][n] = 8'($urandom());
      dest_written[window][n] = 1'b0;
    end
    for (int q = 0; q < 4; q++) begin
      write_row[window][q] = 0;
      write_beat[window][q] = 0;
      quarter_writes[q] = 0;
    end
    for (int z = 0; z < MAX_PLANES; z++) begin
      plane_bytes[window][z] = 0;
      plane_cycle[window][z] = -1;
    end
    log_cycle.delete();
    log_time.delete();
    log_bytes.delete();
    log_quarter.delete();
  endtask

  // Restart the read order
  task automatic restart_sweep();
    read_index = 0;
    sweep_writes = 0;
  endtask

  function automatic int lattice_beats();
    return PLANE_BEATS * planes;
  endfunction

  function automatic int window_of(input logic [39:0] address);
    for (int w = 0; w < 2; w++) begin
      if (dest_enabled[w] && address >= dest_base[w] &&
          address < dest_base[w] + 40'(64 * lattice_beats())) begin
        return w;
      end
    end
    return -1;
  endfunction

  function automatic int random_between(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  function automatic bit stall(input int percent);
    return percent > 0 && int'($urandom_range(99)) < percent;
  endfunction

  // Accept one read
  task automatic accept_read(input logic [39:0] address);
    int          beat;
    logic [1:0]  response;
    read_entry_t entry;
    response = 2'b00;
    if (address[5:0] != 6'd0) begin
      fail($sformatf("ARADDR %h is not 64-byte aligned", address));
    end
    if (address < source_base || address >= source_base + 40'(64 * lattice_beats())) begin
      fail($sformatf("read of %h outside the source lattice", address));
    end else begin
      beat = int'((address - source_base) >> 6);
      if (read_index < read_total && beat != expected_read_beat[read_index]) begin
        fail($sformatf("read %0d of the sweep is row %0d beat %0d, expected row %0d beat %0d",
                       read_index, beat / ROW_BEATS, beat % ROW_BEATS,
                       expected_read_beat[read_index] / ROW_BEATS,
                       expected_read_beat[read_index] % ROW_BEATS));
      end
    end
    if (read_index == read_error_at) begin
      response = 2'b10;
    end
    if (read_index == 0 && verbose) begin
      $display("memory: first read of a sweep at %0.1f ns", $realtime / 1ns);
    end
    read_index++;
    if (read_index == read_total) begin
      if (verbose) begin
        $display("memory: all %0d reads of the sweep issued at %0.1f ns", read_total,
                 $realtime / 1ns);
      end
      read_index = 0;
    end
    entry.address = address;
    entry.due = cycle + longint'(random_between(latency_min, latency_max));
    entry.response = response;
    read_queue.push_back(entry);
  endtask

  // Check and perform one write
  task automatic perform_write(input logic [39:0] address, input logic [511:0] data,
                               input logic [63:0] strobe);
    int           window;
    int           beat;
    int           row;
    int           seam;
    bit           east;
    int           q;
    int           expected_row;
    int           expected_beat;
    int           plane;
    int           bytes;
    write_entry_t entry;
    entry.response = (sweep_writes == write_error_at) ? 2'b10 : 2'b00;
    entry.due = cycle + longint'(random_between(response_min, response_max));

    // Hold back the response to the last write of the sweep
    if (sweep_writes == 640 * planes - 1) begin
      entry.due += longint'(last_response_delay);
    end
    response_queue.push_back(entry);
    sweep_writes++;
    if (address[5:0] != 6'd0) begin
      fail($sformatf("AWADDR %h is not 64-byte aligned", address));
      return;
    end
    window = window_of(address);
    if (window < 0) begin
      fail($sformatf("write of %h outside the destination lattice", address));
      return;
    end
    beat = int'((address - dest_base[window]) >> 6);
    row = beat / ROW_BEATS;
    seam = beat % ROW_BEATS;

    // Check the strobes
    if (seam == SEAM_BEAT) begin
      if (strobe != LOW_HALF && strobe != HIGH_HALF) begin
        fail($sformatf("seam beat of row %0d written with strobes %h", row, strobe));
        return;
      end
      east = strobe == HIGH_HALF;
    end else begin
      if (strobe != '1) begin
        fail($sformatf("beat %0d of row %0d written with strobes %h", seam, row, strobe));
        return;
      end
      east = seam > SEAM_BEAT;
    end

    // Check the quarter's order
    q = 2 * int'(row % 32 >= 16) + int'(east);
    expected_row = 32 * (write_row[window][q] / 16) + 16 * (q / 2) + write_row[window][q] % 16;
    expected_beat = east ? SEAM_BEAT + write_beat[window][q] : write_beat[window][q];
    if (row != expected_row || seam != expected_beat) begin
      order_failures[window]++;
      if (order_failures[window] <= FAILURE_PRINTS) begin
        fail($sformatf("quarter %0d wrote row %0d beat %0d, expected row %0d beat %0d",
                       q, row, seam, expected_row, expected_beat));
      end
    end
    write_beat[window][q]++;
    quarter_writes[q]++;
    if (write_beat[window][q] == 10) begin
      write_beat[window][q] = 0;
      write_row[window][q]++;
    end

    // Store the bytes, each once
    bytes = 0;
    for (int n = 0; n < 64; n++) begin
      if (strobe[n]) begin
        if (dest_written[window][64 * beat + n]) begin
          bytes = -1000;
        end
        dest_bytes[window][64 * beat + n] = data[8 * n +: 8];
        dest_written[window][64 * beat + n] = 1'b1;
        bytes++;
      end
    end
    if (bytes < 0) begin
      fail($sformatf("row %0d beat %0d written twice", row, seam));
      bytes = $countones(strobe);
    end
    window_writes[window]++;
    log_cycle.push_back(cycle);
    log_time.push_back($realtime);
    log_bytes.push_back(bytes);
    log_quarter.push_back(q);

    // Report finished planes
    plane = row / 32;
    plane_bytes[window][plane] += bytes;
    if (plane_bytes[window][plane] == 64 * PLANE_BEATS) begin
      plane_cycle[window][plane] = cycle;
      if (verbose) begin
        $display("plane %0d written", plane);
      end
    end
  endtask

  function automatic logic [511:0] source_beat(input int beat);
    logic [511:0] data;
    for (int n = 0; n < 64; n++) begin
      data[8 * n +: 8] = source_bytes[64 * beat + n];
    end
    return data;
  endfunction

  // Channel behaviour
  always @(posedge clk) begin
    bit first_read;
    cycle <= cycle + 1;
    read_sequence_start <= 1'b0;
    if (!rst_n) begin
      read_queue.delete();
      response_queue.delete();
      address_queue.delete();
      data_queue.delete();
      arready <= 1'b0;
      rvalid <= 1'b0;
      rresp <= 2'b00;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= 2'b00;
      read_index = 0;
      sweep_writes = 0;
      reads_accepted = 0;
      reads_returned = 0;
      writes_addressed = 0;
      writes_data = 0;
      writes_responded = 0;
      previous_live = 1'b0;
      rready_wait = 0;
    end else begin
      // Check that started requests hold
      if (previous_live) begin
        if (previous_arvalid && !previous_arready && (!arvalid || araddr != previous_araddr)) begin
          fail("ARVALID or ARADDR changed before ARREADY");
        end
        if (previous_awvalid && !previous_awready && (!awvalid || awaddr != previous_awaddr)) begin
          fail("AWVALID or AWADDR changed before AWREADY");
        end
        if (previous_wvalid && !previous_wready &&
            (!wvalid || wdata != previous_wdata || wstrb != previous_wstrb)) begin
          fail("WVALID, WDATA or WSTRB changed before WREADY");
        end
      end
      if (arvalid || awvalid || wvalid) begin
        request_seen = 1'b1;
      end

      // Take requests
      if (arvalid && arready) begin
        first_read = read_index == 0;
        if (first_read) begin
          read_sequence_start <= 1'b1;
        end
        accept_read(araddr);
        reads_accepted++;

        // Measure the gaps within a sweep only
        if (cycle - last_read_cycle > longest_read_gap && !first_read) begin
          longest_read_gap = cycle - last_read_cycle;
        end
        last_read_cycle = cycle;
      end
      if (awvalid && awready) begin
        address_queue.push_back(awaddr);
        writes_addressed++;
      end
      if (wvalid && wready) begin
        data_queue.push_back('{wdata, wstrb});
        writes_data++;
      end
      // Allow one channel a single handshake ahead, since the two are accepted apart.
      if (writes_addressed - writes_data > 1 || writes_data - writes_addressed > 1) begin
        fail("write addresses and write data are not offered together");
      end
      while (address_queue.size() > 0 && data_queue.size() > 0) begin
        perform_write(address_queue.pop_front(), data_queue[0].data, data_queue[0].strobe);
        void'(data_queue.pop_front());
      end

      // Return read data in order
      if (rvalid && rready) begin
        reads_returned++;
        if (rresp != 2'b00) begin
          error_responses++;
        end
        rvalid <= 1'b0;
      end
      if ((!rvalid || rready) && read_queue.size() > 0 && read_queue[0].due <= cycle &&
          !stall(rvalid_stall)) begin
        read_entry_t entry;
        int beat;
        entry = read_queue.pop_front();
        rvalid <= 1'b1;
        rresp <= entry.response;
        if (entry.address >= source_base && entry.address < source_base + 40'(64 * lattice_beats())) begin
          beat = int'((entry.address - source_base) >> 6);
          rdata <= source_beat(beat);
        end else begin
          rdata <= {16{32'hDEAD_BEEF}};
        end
      end
      if (rvalid && !rready) begin
        rready_wait++;
        if (rready_wait > longest_rready_wait) begin
          longest_rready_wait = rready_wait;
        end
      end else begin
        rready_wait = 0;
      end

      // Return write responses in order
      if (bvalid && bready) begin
        writes_responded++;
        if (bresp != 2'b00) begin
          error_responses++;
        end
        bvalid <= 1'b0;
      end
      if ((!bvalid || bready) && response_queue.size() > 0 && response_queue[0].due <= cycle &&
          !stall(bvalid_stall)) begin
        write_entry_t entry;
        entry = response_queue.pop_front();
        bvalid <= 1'b1;
        bresp <= entry.response;
      end

      // Check the outstanding limits
      if (reads_accepted - reads_returned > max_reads_outstanding) begin
        max_reads_outstanding = reads_accepted - reads_returned;
        if (max_reads_outstanding > MAX_OUTSTANDING) begin
          fail($sformatf("%0d reads outstanding", max_reads_outstanding));
        end
      end
      if (writes_addressed - writes_responded > max_writes_outstanding) begin
        max_writes_outstanding = writes_addressed - writes_responded;
        if (max_writes_outstanding > MAX_OUTSTANDING) begin
          fail($sformatf("%0d writes outstanding", max_writes_outstanding));
        end
      end

      arready <= !stall(arready_stall);
      awready <= !stall(awready_stall);
      wready <= !stall(wready_stall);
      previous_live = 1'b1;
    end
    previous_arvalid = arvalid;
    previous_arready = arready;
    previous_araddr = araddr;
    previous_awvalid = awvalid;
    previous_awready = awready;
    previous_awaddr = awaddr;
    previous_wvalid = wvalid;
    previous_wready = wready;
    previous_wdata = wdata;
    previous_wstrb = wstrb;
  end

  function automatic int outstanding();
    return (reads_accepted - reads_returned) + (writes_addressed - writes_responded) +
           address_queue.size() + data_queue.size();
  endfunction

  function automatic bit window_complete(input int window);
    return window_writes[window] == 640 * planes;
  endfunction

  // Compare a window
  task automatic compare_window(input int window, output int mismatches);
    int          missing;
    int          missing_beats;
    int          first;
    logic [15:0] got;
    logic [15:0] expected;
    mismatches = 0;
    missing = 0;
    missing_beats = 0;
    for (int n = 0; n < 64 * lattice_beats(); n++) begin
      if (!dest_written[window][n]) begin
        missing++;
        if (n % 64 == 0 || dest_written[window][n - 1]) begin
          missing_beats++;
        end
        if (missing_beats <= FAILURE_PRINTS && (n % 64 == 0 || dest_written[window][n - 1])) begin
          fail($sformatf("window %0d: row %0d beat %0d not written from byte %0d", window,
                         n / 64 / ROW_BEATS, n / 64 % ROW_BEATS, n % 64));
        end
      end
    end
    if (missing > 0) begin
      fail($sformatf("window %0d: %0d bytes not written", window, missing));
    end
    for (int record = 0; record < 1024 * planes; record++) begin
      first = -1;
      for (int i = 18; i >= 0; i--) begin
        if (dest_bytes[window][38 * record + 2 * i] != expected_bytes[38 * record + 2 * i] ||
            dest_bytes[window][38 * record + 2 * i + 1] != expected_bytes[38 * record + 2 * i + 1]) begin
          first = i;
        end
      end
      if (first >= 0) begin
        mismatches++;
        if (mismatches <= FAILURE_PRINTS) begin
          got = {dest_bytes[window][38 * record + 2 * first + 1],
                 dest_bytes[window][38 * record + 2 * first]};
          expected = {expected_bytes[38 * record + 2 * first + 1],
                      expected_bytes[38 * record + 2 * first]};
          fail($sformatf("cell (%0d, %0d, %0d) d_%0d is %h, expected %h", record % 32,
                         record / 32 % 32, record / 1024, first, got, expected));
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("window %0d: %0d of %0d records differ", window, mismatches, 1024 * planes));
    end
    mismatches += missing;
  endtask

  // Run comparisons in one process
  // The simulator inlines a task at every call, so the long comparison runs here once.
  int check_request = -1;
  int check_result = 0;

  initial begin
    int mismatches;
    forever begin
      wait (check_request >= 0);
      compare_window(check_request, mismatches);
      check_result = mismatches;
      check_request = -1;
    end
  end

  task automatic check_window(input int window, output int mismatches);
    wait (check_request < 0);
    check_request = window;
    wait (check_request < 0);
    mismatches = check_result;
  endtask

  // Measure the steady rate
  task automatic measure_rate(input int margin, output real rate, output realtime start_time,
                              output realtime end_time, output bit ok);
    longint first [4];
    longint last [4];
    longint window_start;
    longint window_end;
    int     start_entry;
    int     end_entry;
    longint bytes;
    ok = 1'b0;
    rate = 0.0;
    start_time = 0;
    end_time = 0;
    for (int q = 0; q < 4; q++) begin
      first[q] = -1;
      last[q] = -1;
    end
    foreach (log_cycle[n]) begin
      if (first[log_quarter[n]] < 0) begin
        first[log_quarter[n]] = log_cycle[n];
      end
      last[log_quarter[n]] = log_cycle[n];
    end
    window_start = 0;
    window_end = longint'(64'h7FFF_FFFF_FFFF_FFFF);
    for (int q = 0; q < 4; q++) begin
      if (first[q] < 0) begin
        return;
      end
      if (first[q] > window_start) begin
        window_start = first[q];
      end
      if (last[q] < window_end) begin
        window_end = last[q];
      end
    end
    window_start += longint'(margin);
    window_end -= longint'(margin);
    if (window_end <= window_start) begin
      return;
    end
    start_entry = -1;
    end_entry = -1;
    bytes = 0;

    // Count the window's bytes
    foreach (log_cycle[n]) begin
      if (log_cycle[n] >= window_start && log_cycle[n] <= window_end) begin
        if (start_entry < 0) begin
          start_entry = n;
        end else begin
          bytes += longint'(log_bytes[n]);
        end
        end_entry = n;
      end
    end
    if (start_entry < 0 || log_cycle[end_entry] <= log_cycle[start_entry]) begin
      return;
    end
    rate = real'(bytes) / 38.0 * 1000.0 / real'(log_cycle[end_entry] - log_cycle[start_entry]);
    start_time = log_time[start_entry];
    end_time = log_time[end_entry];
    ok = 1'b1;
  endtask

endmodule
