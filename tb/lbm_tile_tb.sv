// Tile testbench
module lbm_tile_tb;

  localparam logic [7:0] ID = 8'd0;
  localparam logic [7:0] CONTROL = 8'd1;
  localparam logic [7:0] STATUS = 8'd2;
  localparam logic [7:0] PLANES = 8'd3;
  localparam logic [7:0] SRC_LO = 8'd4;
  localparam logic [7:0] SRC_HI = 8'd5;
  localparam logic [7:0] DST_LO = 8'd6;
  localparam logic [7:0] DST_HI = 8'd7;
  localparam logic [7:0] OMEGA = 8'd8;
  localparam logic [7:0] HALO_ENABLE = 8'd9;
  localparam logic [31:0] ID_VALUE = 32'h4C42_4D31;
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ERROR = 2;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int FAILURE_LIMIT = 40;
  localparam int SWEEP_TIMEOUT = 60000;
  localparam int HOLD_CYCLES = 1000000;
  localparam int LONG_PLANES = 300;
  localparam int RATE_FIRST_PLANE = 2;
  localparam int RATE_LAST_PLANE = 14;
  localparam real RATE_MIN = 995.0;
  localparam int HELD_READS = 100;
  localparam int EAGER_SWEEPS = 3;
  localparam int WRITE_STALL_WINDOWS = 6;
  localparam int WRITE_STALL_CYCLES = 300;
  localparam int WRITE_STALL_GAP = 100;
  localparam int WRITE_STALL_PERCENT = 90;
  localparam int WRITE_STALL_SWEEPS = 2;
  localparam int WRITE_STALL_SEEDS [WRITE_STALL_SWEEPS] = '{3, 9};
  localparam int WRITE_STOP_SEED = 21;
  localparam int WRITE_STOP_FIRST = 160;
  localparam int WRITE_STOP_WINDOWS = 32;
  localparam int WRITE_STOP_MIN = 40;
  localparam int WRITE_STOP_MAX = 90;
  localparam int WRITE_STOP_GAP_MIN = 30;
  localparam int WRITE_STOP_GAP_MAX = 90;

  // Clocks, resets and test inputs
  real         period_ns = 1.0;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_clk0 = 1'b0;
  logic        scan_clk1 = 1'b0;
  logic        scan_clk2 = 1'b0;
  logic        scan_clk3 = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_en = 4'h0;
  logic [55:0] scan_in = '0;
  logic [55:0] scan_out;

  // AXI
  logic [39:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [39:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic         read_sequence_start;

  // Halo links
  logic        halo_n_tx_valid;
  logic [63:0] halo_n_tx_data;
  logic [1:0]  halo_n_tx_credit;
  logic        halo_n_tx_ready;
  logic        halo_n_rx_valid;
  logic [63:0] halo_n_rx_data;
  logic [1:0]  halo_n_rx_credit;
  logic        halo_n_rx_ready;
  logic        halo_e_tx_valid;
  logic [63:0] halo_e_tx_data;
  logic [1:0]  halo_e_tx_credit;
  logic        halo_e_tx_ready;
  logic        halo_e_rx_valid;
  logic [63:0] halo_e_rx_data;
  logic [1:0]  halo_e_rx_credit;
  logic        halo_e_rx_ready;
  logic        halo_s_tx_valid;
  logic [63:0] halo_s_tx_data;
  logic [1:0]  halo_s_tx_credit;
  logic        halo_s_tx_ready;
  logic        halo_s_rx_valid;
  logic [63:0] halo_s_rx_data;
  logic [1:0]  halo_s_rx_credit;
  logic        halo_s_rx_ready;
  logic        halo_w_tx_valid;
  logic [63:0] halo_w_tx_data;
  logic [1:0]  halo_w_tx_credit;
  logic        halo_w_tx_ready;
  logic        halo_w_rx_valid;
  logic [63:0] halo_w_rx_data;
  logic [1:0]  halo_w_rx_credit;
  logic        halo_w_rx_ready;

  // Register ring
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  lbm_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_clk0        (scan_clk0),
    .scan_clk1        (scan_clk1),
    .scan_clk2        (scan_clk2),
    .scan_clk3        (scan_clk3),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .halo_n_tx_valid  (halo_n_tx_valid),
    .halo_n_tx_data   (halo_n_tx_data),
    .halo_n_tx_credit (halo_n_tx_credit),
    .halo_n_tx_ready  (halo_n_tx_ready),
    .halo_n_rx_valid  (halo_n_rx_valid),
    .halo_n_rx_data   (halo_n_rx_data),
    .halo_n_rx_credit (halo_n_rx_credit),
    .halo_n_rx_ready  (halo_n_rx_ready),
    .halo_e_tx_valid  (halo_e_tx_valid),
    .halo_e_tx_data   (halo_e_tx_data),
    .halo_e_tx_credit (halo_e_tx_credit),
    .halo_e_tx_ready  (halo_e_tx_ready),
    .halo_e_rx_valid  (halo_e_rx_valid),
    .halo_e_rx_data   (halo_e_rx_data),
    .halo_e_rx_credit (halo_e_rx_credit),
    .halo_e_rx_ready  (halo_e_rx_ready),
    .halo_s_tx_valid  (halo_s_tx_valid),
    .halo_s_tx_data   (halo_s_tx_data),
    .halo_s_tx_credit (halo_s_tx_credit),
    .halo_s_tx_ready  (halo_s_tx_ready),
    .halo_s_rx_valid  (halo_s_rx_valid),
    .halo_s_rx_data   (halo_s_rx_data),
    .halo_s_rx_credit (halo_s_rx_credit),
    .halo_s_rx_ready  (halo_s_rx_ready),
    .halo_w_tx_valid  (halo_w_tx_valid),
    .halo_w_tx_data   (halo_w_tx_data),
    .halo_w_tx_credit (halo_w_tx_credit),
    .halo_w_tx_ready  (halo_w_tx_ready),
    .halo_w_rx_valid  (halo_w_rx_valid),
    .halo_w_rx_data   (halo_w_rx_data),
    .halo_w_rx_credit (halo_w_rx_credit),
    .halo_w_rx_ready  (halo_w_rx_ready),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  lbm_axi_memory u_memory (
    .clk                 (clk),
    .rst_n               (rst_n),
    .araddr              (axi_araddr),
    .arvalid             (axi_arvalid),
    .arready             (axi_arready),
    .rdata               (axi_rdata),
    .rresp               (axi_rresp),
    .rvalid              (axi_rvalid),
    .rready              (axi_rready),
    .awaddr              (axi_awaddr),
    .awvalid             (axi_awvalid),
    .awready             (axi_awready),
    .wdata               (axi_wdata),
    .wstrb               (axi_wstrb),
    .wvalid              (axi_wvalid),
    .wready              (axi_wready),
    .bresp               (axi_bresp),
    .bvalid              (axi_bvalid),
    .bready              (axi_bready),
    .read_sequence_start (read_sequence_start)
  );

  lbm_halo_neighbor #(.SIDE(0)) u_west (
    .clk            (clk),
    .rx_valid       (halo_w_rx_valid),
    .rx_data        (halo_w_rx_data),
    .rx_credit      (halo_w_rx_credit),
    .rx_ready       (halo_w_rx_ready),
    .tx_valid       (halo_w_tx_valid),
    .tx_data        (halo_w_tx_data),
    .tx_credit      (halo_w_tx_credit),
    .tx_ready       (halo_w_tx_ready),
    .sweep_begin    (read_sequence_start),
    .tile_rst_n     (rst_n),
    .tile_test_mode (test_mode)
  );

  lbm_halo_neighbor #(.SIDE(1)) u_south (
    .clk            (clk),
    .rx_valid       (halo_s_rx_valid),
    .rx_data        (halo_s_rx_data),
    .rx_credit      (halo_s_rx_credit),
    .rx_ready       (halo_s_rx_ready),
    .tx_valid       (halo_s_tx_valid),
    .tx_data        (halo_s_tx_data),
    .tx_credit      (halo_s_tx_credit),
    .tx_ready       (halo_s_tx_ready),
    .sweep_begin    (read_sequence_start),
    .tile_rst_n     (rst_n),
    .tile_test_mode (test_mode)
  );

  lbm_halo_neighbor #(.SIDE(2)) u_east (
    .clk            (clk),
    .rx_valid       (halo_e_rx_valid),
    .rx_data        (halo_e_rx_data),
    .rx_credit      (halo_e_rx_credit),
    .rx_ready       (halo_e_rx_ready),
    .tx_valid       (halo_e_tx_valid),
    .tx_data        (halo_e_tx_data),
    .tx_credit      (halo_e_tx_credit),
    .tx_ready       (halo_e_tx_ready),
    .sweep_begin    (read_sequence_start),
    .tile_rst_n     (rst_n),
    .tile_test_mode (test_mode)
  );

  lbm_halo_neighbor #(.SIDE(3)) u_north (
    .clk            (clk),
    .rx_valid       (halo_n_rx_valid),
    .rx_data        (halo_n_rx_data),
    .rx_credit      (halo_n_rx_credit),
    .rx_ready       (halo_n_rx_ready),
    .tx_valid       (halo_n_tx_valid),
    .tx_data        (halo_n_tx_data),
    .tx_credit      (halo_n_tx_credit),
    .tx_ready       (halo_n_tx_ready),
    .sweep_begin    (read_sequence_start),
    .tile_rst_n     (rst_n),
    .tile_test_mode (test_mode)
  );

  lbm_ring_host u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Run state
  string       test_name = "";
  string       case_name = "";
  int          planes = 0;
  logic [15:0] omega_plus = '0;
  logic [15:0] omega_minus = '0;
  logic [3:0]  halo_enable = '0;
  logic [39:0] source_base = '0;
  logic [39:0] dest_base [2] = '{default: '0};
  int          failures = 0;
  longint      core_cycle = 0;
  longint      watchdog_limit = 200000;
  bit          quiet = 1'b0;
  bit          quiet_reported = 1'b0;
  int          all_low_run = 0;
  int          longest_all_low = 0;
  longint      all_low_cycle = 0;
  bit          scan_reported = 1'b0;
  bit          finished = 1'b0;
  int          early_flits = 0;

  // Core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (period_ns <= 0.0) begin
      period_ns = 1.0;
    end
    // A delay taken from a plusarg cannot be proven nonzero at build time, so that warning is waived.
    /* verilator lint_off ZERODLY */
    forever #(period_ns * 0.5ns) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  // Ring clock
  // Offset the ring edges from the core edges so that no crossing sees both at once.
  initial begin
    #3.3ns;
    forever #5ns ring_clk = ~ring_clk;
  end

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic int total_failures();
    return failures + u_memory.errors + u_ring.errors + u_west.errors + u_south.errors +
           u_east.errors + u_north.errors;
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.1f ns: %s", now_ns(), message);
  endtask

  task automatic note(input string message);
    $display("[%0.1f ns] %s", now_ns(), message);
  endtask

  task automatic finish_run();
    int total;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    total = total_failures();
    $display("%s: %0d core cycles, %0d failed checks", test_name, core_cycle, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", total);
    end
    $finish;
  endtask

  // Core-side monitors
  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (!test_mode && scan_out != '0 && !scan_reported) begin
      scan_reported = 1'b1;
      fail("scan_out is not 0 with test_mode low");
    end
    if (quiet && (axi_arvalid || axi_awvalid || axi_wvalid) && !quiet_reported) begin
      quiet_reported = 1'b1;
      fail("AXI request while no sweep may run");
    end
    if (!halo_n_rx_ready && !halo_e_rx_ready && !halo_s_rx_ready && !halo_w_rx_ready) begin
      all_low_run++;
      if (all_low_run == 1) begin
        all_low_cycle = core_cycle;
      end
      if (all_low_run > longest_all_low) begin
        longest_all_low = all_low_run;
      end
    end else begin
      all_low_run = 0;
    end
    if (core_cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_limit));
      finish_run();
    end
    if (total_failures() > FAILURE_LIMIT) begin
      $display("stopping after %0d failed checks", total_failures());
      finish_run();
    end
  end

  // Toggle scan inputs
  always @(posedge clk) begin
    scan_in <= {24'($urandom()), $urandom()};
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Check the outputs that the core reset lowers
  task automatic check_reset_outputs();
    if (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready) begin
      fail("AXI VALID, RREADY or BREADY still high at the end of the core reset");
    end
    if (halo_n_rx_ready || halo_e_rx_ready || halo_s_rx_ready || halo_w_rx_ready) begin
      fail("rx_ready still high at the end of the core reset");
    end
    if (halo_n_tx_valid || halo_e_tx_valid || halo_s_tx_valid || halo_w_tx_valid) begin
      fail("tx_valid still high at the end of the core reset");
    end
  endtask

  // Pulse the core reset
  task automatic core_reset(input int cycles, input bit check_outputs);
    @(posedge clk);
    #0.3ns;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    if (check_outputs) begin
      check_reset_outputs();
    end
    #0.4ns;
    rst_n = 1'b1;
  endtask

  // Reset the top alone in the test mode
  // Only scan_clk0 runs, so the top and quarter 0 take the core reset while quarters 1 to 3
  // get no clock edge. Back in the functional mode the sweep is idle, and only the root
  // gates that the core reset forces open can reset those quarters.
  task automatic reset_top_in_test_mode(input int scan_cycles);
    repeat (scan_cycles) begin
      #2.5ns;
      scan_clk0 = 1'b1;
      #2.5ns;
      scan_clk0 = 1'b0;
    end

    // Return to the functional mode while every clock is low
    @(negedge clk);
    #0.1ns;
    test_mode = 1'b0;
    note($sformatf("core reset held through %0d scan_clk0 cycles in the test mode", scan_cycles));
  endtask

  // Stop the tile in a sweep and reset it with quarters 1 to 3 stopped
  // Enter the test mode and assert the core reset while every clock is low, so that
  // quarters 1 to 3 keep the records, beats and counters of the sweep.
  task automatic reset_with_quarters_stopped(input int scan_cycles, input int cycles);
    @(negedge clk);
    #0.1ns;
    test_mode = 1'b1;
    rst_n = 1'b0;
    note("test mode and core reset during the sweep");
    reset_top_in_test_mode(scan_cycles);
    repeat (cycles) @(posedge clk);
    check_reset_outputs();
    #0.4ns;
    rst_n = 1'b1;
    note($sformatf("core reset released after %0d core cycles in the functional mode", cycles));
  endtask

  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    #2ns;
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #2ns;
    ring_rst_n = 1'b1;
  endtask

  // Register access
  task automatic write_register(input logic [7:0] index, input logic [31:0] value);
    u_ring.write_register(index, value);
  endtask

  task automatic read_register(input logic [7:0] index, output logic [31:0] value);
    u_ring.read_register(index, value);
  endtask

  task automatic expect_register(input logic [7:0] index, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    logic [31:0] got;
    read_register(index, got);
    if ((got & mask) != (value & mask)) begin
      fail($sformatf("%s: register %0d reads %h, expected %h under mask %h", what, index, got,
                     value, mask));
    end
  endtask

  task automatic configure(input int window);
    write_register(PLANES, 32'(planes));
    write_register(SRC_LO, {source_base[31:6], 6'h15});
    write_register(SRC_HI, {24'h0, source_base[39:32]});
    write_register(DST_LO, {dest_base[window][31:6], 6'h0});
    write_register(DST_HI, {24'h0, dest_base[window][39:32]});
    write_register(OMEGA, {omega_minus, omega_plus});
    write_register(HALO_ENABLE, {28'h0, halo_enable});
  endtask

  task automatic check_configuration(input int window, input string what);
    expect_register(PLANES, 32'h0000_0FFF, 32'(planes), what);
    expect_register(SRC_LO, 32'hFFFF_FFC0, source_base[31:0], what);
    expect_register(SRC_HI, 32'h0000_00FF, {24'h0, source_base[39:32]}, what);
    expect_register(DST_LO, 32'hFFFF_FFC0, dest_base[window][31:0], what);
    expect_register(DST_HI, 32'h0000_00FF, {24'h0, dest_base[window][39:32]}, what);
    expect_register(OMEGA, 32'hFFFF_FFFF, {omega_minus, omega_plus}, what);
    expect_register(HALO_ENABLE, 32'h0000_000F, {28'h0, halo_enable}, what);
  endtask

  task automatic check_defaults(input string what);
    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, what);
    expect_register(CONTROL, 32'h0000_0001, 32'h0, what);
    expect_register(PLANES, 32'h0000_0FFF, 32'h0, what);
    expect_register(SRC_LO, 32'hFFFF_FFC0, 32'h0, what);
    expect_register(SRC_HI, 32'h0000_00FF, 32'h0, what);
    expect_register(DST_LO, 32'hFFFF_FFC0, 32'h0, what);
    expect_register(DST_HI, 32'h0000_00FF, 32'h0, what);
    expect_register(OMEGA, 32'hFFFF_FFFF, 32'h0, what);
    expect_register(HALO_ENABLE, 32'h0000_000F, 32'h0, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS, status);
  endtask

  // Poll a STATUS bit
  task automatic wait_status(input int field, input bit value, input int timeout, input string what);
    logic [31:0] status;
    longint      deadline;
    deadline = core_cycle + longint'(timeout);
    forever begin
      read_status(status);
      if (status[field] == value) begin
        return;
      end
      if (core_cycle > deadline) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0d cycles (STATUS %h)", what, field,
                       value, timeout, status));
        return;
      end
    end
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value,
                               input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) != (value & mask)) begin
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, value, mask));
    end
  endtask

  function automatic logic [31:0] link_bits();
    return {24'h0, u_north.link_up, u_east.link_up, u_south.link_up, u_west.link_up, 4'h0};
  endfunction

  // Wait for the links
  task automatic wait_links(input string what);
    longint deadline;
    deadline = core_cycle + 2000;
    while ((u_west.present && !u_west.link_up) || (u_south.present && !u_south.link_up) ||
           (u_east.present && !u_east.link_up) || (u_north.present && !u_north.link_up)) begin
      if (core_cycle > deadline) begin
        fail($sformatf("%s: links not up (w %0d s %0d e %0d n %0d)", what, u_west.link_up,
                       u_south.link_up, u_east.link_up, u_north.link_up));
        return;
      end
      @(posedge clk);
    end
    wait_cycles(320);
  endtask

  // Check for no sweep
  task automatic stay_quiet(input int cycles, input string what);
    logic [31:0] status;
    quiet = 1'b1;
    quiet_reported = 1'b0;
    wait_cycles(cycles);
    quiet = 1'b0;
    read_status(status);
    if (status[BUSY]) begin
      fail($sformatf("%s: STATUS busy with no start", what));
    end
    note($sformatf("%s: no sweep for %0d cycles", what, cycles));
  endtask

  task automatic reset_neighbour_counts();
    u_west.sweeps_sent = 0;
    u_west.sweeps_received = 0;
    u_south.sweeps_sent = 0;
    u_south.sweeps_received = 0;
    u_east.sweeps_sent = 0;
    u_east.sweeps_received = 0;
    u_north.sweeps_sent = 0;
    u_north.sweeps_received = 0;
  endtask

  task automatic check_neighbours(input int sweeps);
    u_west.check_sweep_end(sweeps);
    u_south.check_sweep_end(sweeps);
    u_east.check_sweep_end(sweeps);
    u_north.check_sweep_end(sweeps);
  endtask

  // Prepare a sweep
  task automatic prepare_sweep(input int window);
    u_memory.clear_window(window, dest_base[window]);
    u_memory.restart_sweep();
    reset_neighbour_counts();
  endtask

  // Check a written window
  task automatic check_window(input int window, input string what);
    int mismatches;
    if (!u_memory.window_complete(window)) begin
      fail($sformatf("%s: %0d of %0d writes arrived", what, u_memory.window_writes[window],
                     640 * planes));
    end
    u_memory.check_window(window, mismatches);
    if (mismatches == 0) begin
      note($sformatf("%s: all %0d records match", what, 1024 * planes));
    end
  endtask

  // Finish a normal sweep
  task automatic finish_sweep(input int window, input string what);
    logic [31:0] status;
    wait_status(DONE, 1'b1, SWEEP_TIMEOUT, what);
    read_status(status);
    if (status[ERROR] || status[BUSY]) begin
      fail($sformatf("%s: done with STATUS %h", what, status));
    end
    if (u_memory.outstanding() != 0) begin
      fail($sformatf("%s: done with %0d AXI transactions outstanding", what, u_memory.outstanding()));
    end
    check_window(window, what);
    wait_cycles(200);
    check_neighbours(1);
  endtask

  // Clear start
  task automatic release_start(input string what);
    write_register(CONTROL, 32'h0);
    wait_status(DONE, 1'b0, 200, what);
  endtask

  // Set start once after an error end
  // The core takes no request from the first start rise after an error end: STATUS shows
  // done and error with start set, and no sweep runs.
  task automatic refused_start(input string what);
    write_register(CONTROL, 32'h1);
    wait_status(DONE, 1'b1, 200, {what, ", refused start"});
    stay_quiet(200, {what, ", refused start"});
    expect_status(32'h0000_0007, 32'h6, {what, ", refused start"});
    release_start(what);
    expect_status(32'h0000_0007, 32'h4, {what, ", after the refused start"});
  endtask

  task automatic run_sweep(input int window, input string what);
    prepare_sweep(window);
    configure(window);
    note($sformatf("%s: start", what));
    write_register(CONTROL, 32'h1);
    finish_sweep(window, what);
    release_start(what);
  endtask

  // Finish an error sweep
  task automatic finish_error_sweep(input string what);
    logic [31:0] status;
    wait_status(DONE, 1'b1, SWEEP_TIMEOUT, what);
    read_status(status);
    if (!status[ERROR] || status[BUSY]) begin
      fail($sformatf("%s: STATUS %h after an error end, expected error and not busy", what, status));
    end
    if (u_memory.outstanding() != 0) begin
      fail($sformatf("%s: error end with %0d AXI transactions outstanding", what,
                     u_memory.outstanding()));
    end
    stay_quiet(1000, what);
    if (longest_all_low < 32) begin
      fail($sformatf("%s: rx_ready low on all sides for only %0d cycles", what, longest_all_low));
    end else begin
      note($sformatf("%s: rx_ready low on all sides for %0d cycles", what, longest_all_low));
    end
    wait_links(what);
    release_start(what);
    refused_start(what);
    u_memory.restart_sweep();
  endtask

  task automatic wait_writes(input int window, input int count);
    longint deadline;
    deadline = core_cycle + longint'(SWEEP_TIMEOUT);
    while (u_memory.window_writes[window] < count && core_cycle < deadline) begin
      @(posedge clk);
    end
    if (u_memory.window_writes[window] < count) begin
      fail($sformatf("only %0d writes to window %0d", u_memory.window_writes[window], window));
    end
  endtask

  // Load the case
  task automatic load_case(output bit ok);
    logic [31:0] words [5];
    int          handle;
    bit          memory_ok;
    bit          neighbour_ok [4];
    string       file_name;
    ok = 1'b0;
    file_name = {"tests/cases/", case_name, "_cfg.hex"};
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", file_name));
      return;
    end
    $fclose(handle);
    for (int n = 0; n < 5; n++) begin
      words[n] = 32'hFFFF_FFFF;
    end
    $readmemh(file_name, words);
    if (words[3] === 32'hFFFF_FFFF || words[4] !== 32'hFFFF_FFFF) begin
      fail($sformatf("%s does not hold four words", file_name));
      return;
    end
    planes = int'(words[0]);
    omega_plus = words[1][15:0];
    omega_minus = words[2][15:0];
    halo_enable = words[3][3:0];
    note($sformatf("case %s: %0d planes, omega %h/%h, halo enable %b", case_name, planes,
                   omega_plus, omega_minus, halo_enable));
    u_memory.load_case(case_name, planes, memory_ok);
    u_west.load_case(case_name, planes, halo_enable, neighbour_ok[0]);
    u_south.load_case(case_name, planes, halo_enable, neighbour_ok[1]);
    u_east.load_case(case_name, planes, halo_enable, neighbour_ok[2]);
    u_north.load_case(case_name, planes, halo_enable, neighbour_ok[3]);
    u_memory.source_base = source_base;
    u_west.present = halo_enable[0];
    u_south.present = halo_enable[1];
    u_east.present = halo_enable[2];
    u_north.present = halo_enable[3];
    ok = memory_ok && neighbour_ok[0] && neighbour_ok[1] && neighbour_ok[2] && neighbour_ok[3];
  endtask

  // Load another case between sweeps
  task automatic switch_case(input string name);
    bit ok;
    case_name = name;
    load_case(ok);
    if (!ok) begin
      fail("case files missing or malformed");
      finish_run();
    end
  endtask

  // Release the ring reset alone after power-up
  task automatic power_up_ring(input int ring_cycles);
    repeat (ring_cycles) @(posedge ring_clk);
    #2ns;
    ring_rst_n = 1'b1;
  endtask

  // Release the resets after power-up
  task automatic power_up(input int core_cycles, input int ring_cycles);
    fork
      begin
        repeat (ring_cycles) @(posedge ring_clk);
        #2ns;
        ring_rst_n = 1'b1;
      end
      begin
        repeat (core_cycles) @(posedge clk);
        #0.4ns;
        rst_n = 1'b1;
      end
    join
  endtask

  // Runs with one checked sweep
  task automatic run_single(input string what);
    wait_links(what);
    expect_status(32'h0000_00F7, link_bits(), "idle before the sweep");
    run_sweep(0, what);
  endtask

  task automatic run_workload();
    real     rate;
    realtime start_time;
    realtime end_time;
    bit      ok;
    run_single("workload sweep");
    u_memory.measure_rate(256, rate, start_time, end_time, ok);
    if (!ok) begin
      fail("no window in which every quarter writes");
      return;
    end
    $display("FIGURE cells_per_kcycle %0.1f", rate);
    $display("FIGURE steady_start_ns %0.1f", start_time / 1ns);
    $display("FIGURE steady_end_ns %0.1f", end_time / 1ns);
    note($sformatf("at most %0d reads and %0d writes outstanding",
                   u_memory.max_reads_outstanding, u_memory.max_writes_outstanding));
  endtask

  // Rate under eager neighbors
  // Every neighbor sends from link-up on whenever it holds a credit, one flit every two
  // cycles, and returns each credit in the cycle after the tile's flit. The rate is taken
  // between the ends of two planes, clear of the sweep's first and last planes.
  task automatic run_credit_rate();
    longint cycles;
    real    rate;
    u_memory.latency_min = 200;
    u_memory.latency_max = 200;
    u_memory.response_min = 60;
    u_memory.response_max = 60;
    u_west.start_on_read = 1'b0;
    u_south.start_on_read = 1'b0;
    u_east.start_on_read = 1'b0;
    u_north.start_on_read = 1'b0;
    u_west.credit_delay_min = 0;
    u_west.credit_delay_max = 0;
    u_south.credit_delay_min = 0;
    u_south.credit_delay_max = 0;
    u_east.credit_delay_min = 0;
    u_east.credit_delay_max = 0;
    u_north.credit_delay_min = 0;
    u_north.credit_delay_max = 0;
    wait_links("credit rate");

    // Let the neighbors use their pools before the start
    prepare_sweep(0);
    configure(0);
    u_west.begin_sweep();
    u_south.begin_sweep();
    u_east.begin_sweep();
    u_north.begin_sweep();
    wait_cycles(300);
    note("credit rate sweep: start with the neighbors' flits waiting");
    write_register(CONTROL, 32'h1);
    finish_sweep(0, "credit rate sweep");
    release_start("credit rate sweep");

    // Report the rate
    if (planes <= RATE_LAST_PLANE || u_memory.plane_cycle[0][RATE_FIRST_PLANE] < 0 ||
        u_memory.plane_cycle[0][RATE_LAST_PLANE] < 0) begin
      fail($sformatf("credit rate: planes %0d and %0d not both written", RATE_FIRST_PLANE,
                     RATE_LAST_PLANE));
      return;
    end
    cycles = u_memory.plane_cycle[0][RATE_LAST_PLANE] - u_memory.plane_cycle[0][RATE_FIRST_PLANE];
    rate = 1024.0 * real'(RATE_LAST_PLANE - RATE_FIRST_PLANE) * 1000.0 / real'(cycles);
    $display("FIGURE credit_cells_per_kcycle %0.1f", rate);
    note($sformatf("credit rate: planes %0d to %0d written in %0d core cycles, %0.1f cycles a plane",
                   RATE_FIRST_PLANE, RATE_LAST_PLANE, cycles,
                   real'(cycles) / real'(RATE_LAST_PLANE - RATE_FIRST_PLANE)));
    if (rate < RATE_MIN) begin
      fail($sformatf("credit rate: %0.1f cells per 1000 cycles, below %0.1f", rate, RATE_MIN));
    end
  endtask

  // Finish a sweep of the enable changes
  // Every link is up, so the tile sends one flit sequence on each side, enabled or not.
  task automatic finish_enable_sweep(input string what, input int west_sent, input int north_sent);
    logic [31:0] status;
    wait_status(DONE, 1'b1, SWEEP_TIMEOUT, what);
    read_status(status);
    if (status[ERROR] || status[BUSY]) begin
      fail($sformatf("%s: done with STATUS %h", what, status));
    end
    check_window(0, what);
    wait_cycles(200);
    u_west.check_sequences(1, west_sent);
    u_south.check_sequences(1, 1);
    u_east.check_sequences(1, 1);
    u_north.check_sequences(1, north_sent);
    release_start(what);
  endtask

  // Link the disabled sides
  task automatic link_all_sides();
    u_west.present = 1'b1;
    u_south.present = 1'b1;
    u_east.present = 1'b1;
    u_north.present = 1'b1;
  endtask

  task automatic start_enable_sweep(input string what);
    u_memory.clear_window(0, dest_base[0]);
    u_memory.restart_sweep();
    configure(0);
    note($sformatf("%s: start", what));
    write_register(CONTROL, 32'h1);
  endtask

  task automatic run_disabled();
    run_single("disabled sweep");

    // Disable w and n with their neighbours linked and silent
    // The w and n neighbours send nothing in sweep 1. The west sends that sweep's flits
    // while the tile is idle, and the north only from the first read of sweep 2, each
    // followed by those of sweep 2. The tile must discard the late flits and use the next.
    switch_case("enables");
    link_all_sides();
    u_west.start_on_read = 1'b0;
    u_north.start_on_read = 1'b0;
    wait_links("enables");
    reset_neighbour_counts();
    start_enable_sweep("sweep 1, w and n disabled, neighbours silent");
    finish_enable_sweep("sweep 1, w and n disabled, neighbours silent", 0, 0);

    reset_neighbour_counts();
    note("west neighbour sends the flits of sweep 1 while the tile is idle");
    u_west.begin_sweep();
    u_west.start_on_read = 1'b1;
    wait_cycles(600);
    switch_case("small");
    note("north neighbour to send the flits of sweep 1 from the first read of sweep 2");
    u_north.late_start = 1'b1;
    u_north.start_on_read = 1'b1;
    start_enable_sweep("sweep 2, all sides enabled");
    finish_enable_sweep("sweep 2, all sides enabled", 2, 2);

    // Disable w and n again
    // The west is silent in sweep 3 and sends its flits late in sweep 4. The north sends
    // the flits of sweep 3 before the tile starts it, so the tile stores them while the
    // enables are unknown and must drop them when sweep 3 starts with the north disabled.
    reset_neighbour_counts();
    u_west.start_on_read = 1'b0;
    u_north.start_on_read = 1'b0;
    note("north neighbour sends the flits of sweep 3 before the tile starts it");
    u_north.begin_sweep();
    wait_cycles(800);
    switch_case("enables");
    link_all_sides();
    start_enable_sweep("sweep 3, w and n disabled, west silent");
    finish_enable_sweep("sweep 3, w and n disabled, west silent", 0, 1);

    reset_neighbour_counts();
    switch_case("small");
    note("west neighbour to send the flits of sweep 3 from the first read of sweep 4");
    u_west.late_start = 1'b1;
    u_west.start_on_read = 1'b1;
    u_north.start_on_read = 1'b1;
    start_enable_sweep("sweep 4, all sides enabled");
    finish_enable_sweep("sweep 4, all sides enabled", 2, 1);
  endtask

  task automatic run_halo_stall();
    int     reads_before;
    longint deadline;
    longint last_write;
    u_east.pause_after = 100;
    u_east.pause_cycles = 6000;
    run_single("halo stall sweep");
    note($sformatf("longest gap between reads %0d cycles, longest RVALID wait %0d cycles",
                   u_memory.longest_read_gap, u_memory.longest_rready_wait));
    if (u_memory.longest_read_gap < 2000) begin
      fail("the paused neighbour never made the tile stop reading");
    end

    // Pause the north in the rows case
    // With the w and e sides disabled, no relay ties the tile to the north stream, so only
    // the wait for the north's values can stop the frames. The west link is up although
    // its side is disabled, and the west sends all but its last flit.
    switch_case("rows");
    u_west.present = 1'b1;
    u_west.pause_after = u_west.send_total - 1;
    u_west.pause_cycles = HOLD_CYCLES;
    u_north.pause_after = 80;
    u_north.pause_cycles = 5500;
    run_single("rows sweep with a north pause");
    last_write = u_memory.log_cycle[u_memory.log_cycle.size() - 1];
    note($sformatf("rows sweep: last write in cycle %0d, north resumed in cycle %0d", last_write,
                   u_north.pause_until));
    if (last_write <= u_north.pause_until) begin
      fail("the tile wrote its last beat before the paused north neighbour resumed");
    end
    if (!u_west.send_active || u_west.send_index != u_west.send_total - 1) begin
      fail("rows sweep: the west neighbour did not hold its last flit");
    end

    // Start the columns case with the west a sweep behind
    // With the s and n sides disabled, no relay ties the tile to the west stream, so only
    // the wait for the west's values keeps the frames from using old ones.
    switch_case("columns");
    wait_links("columns");
    prepare_sweep(0);
    configure(0);
    reads_before = u_memory.reads_accepted;
    note("columns sweep: start with the west's last flit of the rows sweep held");
    write_register(CONTROL, 32'h1);
    deadline = core_cycle + 2000;
    while (u_memory.reads_accepted == reads_before && core_cycle < deadline) begin
      @(posedge clk);
    end
    wait_cycles(4000);
    if (!u_west.send_active || u_west.sweeps_sent != 0) begin
      fail("columns sweep: the west neighbour stopped holding too early");
    end
    note("columns sweep: the west neighbour sends its last flit of the rows sweep");
    u_west.resume();

    // Count only the columns sweep
    deadline = core_cycle + 2000;
    while (u_west.sweeps_sent == 0 && core_cycle < deadline) begin
      @(posedge clk);
    end
    u_west.sweeps_sent = 0;
    finish_sweep(0, "columns sweep");
    release_start("columns sweep");
  endtask

  task automatic run_halo_skew();
    // Set the skews
    u_west.start_on_read = 1'b0;
    u_west.credit_delay_min = 1;
    u_west.credit_delay_max = 40;
    u_south.lag = 0;
    u_south.send_percent = 90;
    u_south.credit_delay_min = 100;
    u_south.credit_delay_max = 200;
    u_east.lag = 300;
    u_east.send_percent = 70;
    u_east.credit_stall = 50;
    u_north.lag = 150;
    u_north.credit_delay_min = 20;
    u_north.credit_delay_max = 300;

    // Stop the north credits at the end of plane 2
    // The tile then waits at the relay of plane 3 with no credit, so the relay value
    // that the west sends meanwhile must wait for it.
    u_north.credit_cap = 3 * 34;
    u_north.credit_cap_hold = 2000;
    wait_links("halo skew");
    prepare_sweep(0);
    configure(0);
    u_west.begin_sweep();
    note("halo skew: west neighbour sending before the start");
    fork
      begin
        wait (u_memory.reads_accepted > 0);
        early_flits = u_west.send_index;
      end
    join_none
    write_register(CONTROL, 32'h1);
    finish_sweep(0, "halo skew sweep");
    note($sformatf("halo skew: west sent %0d flits before the tile's first read", early_flits));
    if (early_flits == 0) begin
      fail("the west neighbour sent nothing before the tile started");
    end
    if (!u_north.cap_reached) begin
      fail("the tile never used all the north credits before the hold");
    end
    release_start("halo skew sweep");
  endtask

  task automatic run_axi_stalls();
    u_memory.latency_min = 20;
    u_memory.latency_max = 200;
    u_memory.response_min = 1;
    u_memory.response_max = 60;
    u_memory.arready_stall = 30;
    u_memory.rvalid_stall = 30;
    u_memory.awready_stall = 30;
    u_memory.wready_stall = 30;
    u_memory.bvalid_stall = 30;

    // Answer the last write long after it, so that done has to wait for the response
    u_memory.last_response_delay = 1500;
    run_single("AXI stall sweep");
  endtask

  // Write queues filled by WREADY stalls
  // WREADY stalls in most cycles of a few windows, the first from the first write of
  // quarter 2 on. The frames then wait for room, and the write queues fill to their
  // last entry while the next beat forms. Each sweep draws its stalls from its own seed,
  // since each fills the queues of other quarters in other places of a segment. A third
  // sweep stops the channel outright for windows of drawn lengths from quarter 3's first
  // beat of plane 1 on.
  task automatic run_write_stall();
    longint deadline;
    string  what;
    int     stop;
    int     gap;

    // Return the memory to its defaults
    u_memory.latency_min = 150;
    u_memory.latency_max = 150;
    u_memory.response_min = 4;
    u_memory.response_max = 4;
    u_memory.arready_stall = 0;
    u_memory.rvalid_stall = 0;
    u_memory.awready_stall = 0;
    u_memory.wready_stall = 0;
    u_memory.bvalid_stall = 0;
    u_memory.last_response_delay = 0;

    for (int sweep = 0; sweep < WRITE_STALL_SWEEPS; sweep++) begin
      what = $sformatf("write stall sweep %0d", sweep + 1);
      void'($urandom(WRITE_STALL_SEEDS[sweep]));
      wait_links(what);
      prepare_sweep(0);
      configure(0);
      note($sformatf("%s: start, seed %0d", what, WRITE_STALL_SEEDS[sweep]));
      write_register(CONTROL, 32'h1);

      // Wait for quarter 2 to write
      deadline = core_cycle + longint'(SWEEP_TIMEOUT);
      while (u_memory.quarter_writes[2] == 0 && core_cycle < deadline) begin
        @(posedge clk);
      end
      if (u_memory.quarter_writes[2] == 0) begin
        fail($sformatf("%s: no write from quarter 2", what));
      end

      // Stall the write channel
      for (int window = 1; window <= WRITE_STALL_WINDOWS; window++) begin
        note($sformatf("%s: WREADY low in %0d%% of %0d cycles, window %0d of %0d", what,
                       WRITE_STALL_PERCENT, WRITE_STALL_CYCLES, window, WRITE_STALL_WINDOWS));
        u_memory.wready_stall = WRITE_STALL_PERCENT;
        wait_cycles(WRITE_STALL_CYCLES);
        u_memory.wready_stall = 0;
        wait_cycles(WRITE_STALL_GAP);
      end
      finish_sweep(0, what);
      release_start(what);
    end

    // Wait for quarter 3 to reach its fluid planes
    // Planes 0 and 3 of quarter 3 are solid, and a solid cell's high bytes are all 80, so
    // a lane write that a fault loses there often leaves the right byte in place.
    what = $sformatf("write stall sweep %0d", WRITE_STALL_SWEEPS + 1);
    void'($urandom(WRITE_STOP_SEED));
    wait_links(what);
    prepare_sweep(0);
    configure(0);
    note($sformatf("%s: start, seed %0d", what, WRITE_STOP_SEED));
    write_register(CONTROL, 32'h1);
    deadline = core_cycle + longint'(SWEEP_TIMEOUT);
    while (u_memory.quarter_writes[3] < WRITE_STOP_FIRST && core_cycle < deadline) begin
      @(posedge clk);
    end
    if (u_memory.quarter_writes[3] < WRITE_STOP_FIRST) begin
      fail($sformatf("%s: only %0d writes from quarter 3", what, u_memory.quarter_writes[3]));
    end

    // Stop the write channel
    // A stop of drawn length ends the frames with each queue at its own fill. Where
    // quarter 3 starts its last frame with two beats queued, its queue holds six counted
    // beats while the fifth beat of the two reserved quads forms, with no pop.
    for (int window = 1; window <= WRITE_STOP_WINDOWS; window++) begin
      stop = int'($urandom_range(WRITE_STOP_MAX, WRITE_STOP_MIN));
      gap = int'($urandom_range(WRITE_STOP_GAP_MAX, WRITE_STOP_GAP_MIN));
      note($sformatf("%s: WREADY low for %0d cycles, then high for %0d, window %0d of %0d",
                     what, stop, gap, window, WRITE_STOP_WINDOWS));
      u_memory.wready_stall = 100;
      wait_cycles(stop);
      u_memory.wready_stall = 0;
      wait_cycles(gap);
    end
    finish_sweep(0, what);
    release_start(what);
  endtask

  // Long column run
  // Every read is held, so the sweep stays in its first slots while the four linked and
  // disabled neighbours send a whole sequence of LONG_PLANES planes at full rate. The
  // receivers then count planes and blocks past 255 within one sweep.
  task automatic run_long_column();
    bit     ok [4];
    int     failures_before;
    longint deadline;

    // Link every side and disable it
    link_all_sides();
    halo_enable = 4'h0;
    wait_links("long column");

    // Stretch the neighbours' sequences
    u_west.stretch(LONG_PLANES, ok[0]);
    u_south.stretch(LONG_PLANES, ok[1]);
    u_east.stretch(LONG_PLANES, ok[2]);
    u_north.stretch(LONG_PLANES, ok[3]);
    if (!ok[0] || !ok[1] || !ok[2] || !ok[3]) begin
      fail("long column: neighbour sequences not stretched");
      return;
    end

    // Start a sweep of LONG_PLANES planes with every read held
    u_memory.latency_min = HOLD_CYCLES;
    u_memory.latency_max = HOLD_CYCLES;
    prepare_sweep(0);
    configure(0);
    write_register(PLANES, 32'(LONG_PLANES));
    note($sformatf("long column: start a sweep of %0d planes, every side disabled", LONG_PLANES));
    write_register(CONTROL, 32'h1);

    // Wait for the four sequences
    // Allow 100 cycles a plane, against 84 at one flit every two cycles.
    deadline = core_cycle + longint'(100 * LONG_PLANES);
    while (core_cycle < deadline && (u_west.sweeps_sent == 0 || u_south.sweeps_sent == 0 ||
                                     u_east.sweeps_sent == 0 || u_north.sweeps_sent == 0)) begin
      @(posedge clk);
    end
    wait_cycles(200);

    // Check that every flit was discarded and its credit returned
    failures_before = total_failures();
    u_west.check_sequences(0, 1);
    u_south.check_sequences(0, 1);
    u_east.check_sequences(0, 1);
    u_north.check_sequences(0, 1);
    expect_status(32'h0000_0007, 32'h1, "long column sweep after the neighbours' sequences");
    if (total_failures() == failures_before) begin
      note("long column: every neighbour sent its whole sequence and holds its full pools");
    end

    // Abort the sweep
    core_reset(CORE_RESET_CYCLES, 1'b1);
    stay_quiet(1000, "after aborting the long column sweep");
    expect_status(32'h0000_0007, 32'h0, "after aborting the long column sweep");
    write_register(CONTROL, 32'h0);
  endtask

  // Ring run
  task automatic run_ring();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] headers [4];
    logic [31:0] data [4];
    wait_links("ring");

    // Check the registers
    check_defaults("after reset");
    write_register(ID, 32'h0);
    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_status(32'h0000_0007, 32'h0, "STATUS after a write");
    write_register(8'd10, 32'hFFFF_FFFF);
    expect_register(8'd10, 32'hFFFF_FFFF, 32'h0, "unused index 10");
    expect_register(8'd255, 32'hFFFF_FFFF, 32'h0, "unused index 255");
    write_register(OMEGA, 32'hA5C3_3C5A);
    expect_register(OMEGA, 32'hFFFF_FFFF, 32'hA5C3_3C5A, "OMEGA pattern");
    write_register(SRC_LO, 32'hFFFF_FFFF);
    expect_register(SRC_LO, 32'hFFFF_FFC0, 32'hFFFF_FFC0, "SRC_LO pattern");

    // Pass foreign packets
    u_ring.pass_packet({1'b1, 7'h35, 8'd3, 8'hC4, CONTROL}, 32'h1);
    u_ring.pass_packet({1'b0, 7'h00, 8'd1, 8'h00, ID}, 32'h1234_5678);
    u_ring.pass_packet({1'b1, 7'h00, 8'd255, 8'h00, PLANES}, 32'h7);
    expect_register(CONTROL, 32'h1, 32'h0, "CONTROL after a packet for another tile");
    expect_register(PLANES, 32'hFFF, 32'h0, "PLANES after a packet for another tile");
    stay_quiet(300, "packet for another tile");

    // Write back to back
    headers = '{{1'b1, 15'h0, 8'h0, PLANES}, {1'b1, 15'h0, 8'h0, OMEGA},
                {1'b1, 15'h0, 8'h0, HALO_ENABLE}, {1'b1, 15'h0, 8'h0, DST_HI}};
    data = '{32'(planes), {omega_minus, omega_plus}, {28'h0, halo_enable}, 32'h0000_0055};
    u_ring.burst(headers, data);
    expect_register(PLANES, 32'hFFF, 32'(planes), "PLANES after a burst");
    expect_register(DST_HI, 32'hFF, 32'h55, "DST_HI after a burst");

    // Sweep A, start again
    prepare_sweep(0);
    u_memory.clear_window(1, dest_base[1]);
    configure(0);
    check_configuration(0, "before sweep A");
    note("sweep A: start");
    write_register(CONTROL, 32'h1);
    wait_writes(0, 600);
    expect_status(32'h0000_0007, 32'h1, "during sweep A");
    check_configuration(0, "during sweep A");
    write_register(DST_LO, {dest_base[1][31:6], 6'h0});
    write_register(DST_HI, {24'h0, dest_base[1][39:32]});
    write_register(CONTROL, 32'h0);
    expect_status(32'h0000_0007, 32'h1, "sweep A after start cleared");
    write_register(CONTROL, 32'h1);
    note("sweep A: second start while busy");

    // Keep done low
    while (u_memory.window_writes[1] == 0) begin
      read_status(status);
      if (status[DONE]) begin
        fail("done set for sweep A although a new start was pending");
        break;
      end
      if (u_memory.window_complete(0) && u_memory.outstanding() == 0 && !status[BUSY]) begin
        fail("sweep B did not follow sweep A");
        break;
      end
    end
    check_window(0, "sweep A");

    // Sweep B, ring reset
    wait_writes(1, 800);
    note("sweep B: ring reset");
    ring_reset(RING_RESET_CYCLES);
    check_defaults("after a ring reset during sweep B");
    expect_status(32'h0000_0007, 32'h1, "sweep B after the ring reset");
    u_memory.clear_window(0, dest_base[0]);
    configure(0);
    write_register(CONTROL, 32'h1);
    note("sweep B: start after the ring reset");
    while (u_memory.window_writes[0] == 0) begin
      read_status(status);
      if (status[DONE]) begin
        fail("done set for sweep B although a new start was pending");
        break;
      end
      if (u_memory.window_complete(1) && u_memory.outstanding() == 0 && !status[BUSY]) begin
        fail("sweep C did not follow sweep B");
        break;
      end
    end
    check_window(1, "sweep B");

    // Sweep C, withdraw start
    wait_writes(0, 800);
    write_register(CONTROL, 32'h0);
    write_register(CONTROL, 32'h1);
    write_register(CONTROL, 32'h0);
    note("sweep C: start set and withdrawn");
    wait_writes(0, 1200);
    note("sweep C: ring reset");
    ring_reset(RING_RESET_CYCLES);
    check_defaults("after a ring reset during sweep C");
    wait_status(DONE, 1'b1, SWEEP_TIMEOUT, "sweep C");
    read_status(status);
    if (status[BUSY] || status[ERROR]) begin
      fail($sformatf("sweep C: done with STATUS %h", status));
    end
    check_window(0, "sweep C");
    stay_quiet(3000, "withdrawn start");
    read_register(CONTROL, value);
    if (value[0]) begin
      fail("CONTROL.start set after the withdrawal");
    end
    wait_cycles(200);
    check_neighbours(3);
  endtask

  // Core reset run
  task automatic run_core_reset();
    logic [31:0] status;
    wait_links("core reset");
    prepare_sweep(0);
    configure(0);
    note("sweep 1: start");
    write_register(CONTROL, 32'h1);
    wait_writes(0, 700);
    if (u_memory.reads_accepted == u_memory.reads_returned) begin
      fail("no read outstanding when the core reset came");
    end
    note("sweep 1: core reset");
    core_reset(CORE_RESET_CYCLES, 1'b1);
    stay_quiet(2000, "after the core reset with start held");
    expect_status(32'h0000_0007, 32'h0, "after the core reset");
    wait_links("after the core reset");
    write_register(CONTROL, 32'h0);

    // Start right after a reset
    prepare_sweep(0);
    fork
      read_status(status);
      begin
        @(posedge ring_clk);
        #1ns;
        rst_n = 1'b0;
      end
    join
    note($sformatf("STATUS %h read across the core reset", status));
    wait_ring_cycles(3);
    fork
      write_register(CONTROL, 32'h1);
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        #1.5ns;
        rst_n = 1'b1;
        note("core reset released, start arrives in the next ring cycle");
      end
    join
    finish_sweep(0, "sweep 2");
    release_start("sweep 2");
  endtask

  // Link run
  task automatic run_link();
    logic [31:0] status;
    u_east.present = 1'b0;
    wait_links("link");
    expect_status(32'h0000_00F0, 32'h0000_00B0, "east neighbour still in reset");
    note("east neighbour leaves reset");
    u_east.present = 1'b1;
    wait_links("east link");
    expect_status(32'h0000_00F0, 32'h0000_00F0, "all links up");

    // Drop the north link
    prepare_sweep(0);
    configure(0);
    note("sweep 1: start");
    write_register(CONTROL, 32'h1);
    wait_writes(0, 700);
    longest_all_low = 0;
    note("north neighbour drops rx_ready");
    u_north.ready_request = 1'b0;
    wait_status(DONE, 1'b1, SWEEP_TIMEOUT, "link error end");
    read_status(status);
    if (!status[ERROR]) begin
      fail($sformatf("STATUS %h after the link drop, expected error", status));
    end
    wait_cycles(200);
    u_north.ready_request = 1'b1;
    finish_error_sweep("link error end");

    // Release south late
    u_south.present = 1'b0;
    core_reset(CORE_RESET_CYCLES, 1'b1);
    wait_cycles(500);
    note("south neighbour leaves reset after the tile");
    u_south.present = 1'b1;
    wait_links("after the resets");
    run_sweep(0, "sweep 2");
    expect_status(32'h0000_0004, 32'h0, "error after sweep 2");
  endtask

  // AXI error responses
  task automatic run_axi_error();
    int late_write;
    wait_links("AXI error");
    prepare_sweep(0);
    configure(0);
    u_memory.read_error_at = 700;
    longest_all_low = 0;
    note("sweep 1: read error at read 700");
    write_register(CONTROL, 32'h1);
    finish_error_sweep("read error end");
    u_memory.read_error_at = -1;

    prepare_sweep(0);
    u_memory.write_error_at = 300;
    longest_all_low = 0;
    note("sweep 2: write error at write 300");
    write_register(CONTROL, 32'h1);
    finish_error_sweep("write error end");
    u_memory.write_error_at = -1;

    // End a sweep by an error among its last writes
    // Every read has returned by then and writes are answered within 4 cycles, so the
    // sweep ends right after the frame in flight, before the lanes have emptied.
    late_write = 640 * planes - 160;
    prepare_sweep(0);
    u_memory.write_error_at = late_write;
    longest_all_low = 0;
    note($sformatf("sweep 3: write error at write %0d of %0d", late_write, 640 * planes));
    write_register(CONTROL, 32'h1);

    // Check that no read is left when the error comes
    wait (u_memory.sweep_writes > late_write);
    if (u_memory.reads_accepted != u_memory.reads_returned) begin
      fail($sformatf("sweep 3: %0d reads outstanding at the late write error",
                     u_memory.reads_accepted - u_memory.reads_returned));
    end
    finish_error_sweep("late write error end");
    u_memory.write_error_at = -1;

    run_sweep(0, "sweep 4");
    expect_status(32'h0000_0004, 32'h0, "error after sweep 4");
  endtask

  // Ring reset against start
  task automatic start_trial(input int offset);
    bit started;
    prepare_sweep(0);
    configure(0);
    u_memory.request_seen = 1'b0;
    if (offset < 0) begin
      fork
        ring_reset(RING_RESET_CYCLES);
        write_register(CONTROL, 32'h1);
      join
    end else begin
      fork
        write_register(CONTROL, 32'h1);
        begin
          repeat (offset + 1) @(posedge ring_clk);
          #2ns;
          ring_rst_n = 1'b0;
          repeat (RING_RESET_CYCLES) @(posedge ring_clk);
          #2ns;
          ring_rst_n = 1'b1;
        end
      join
    end
    wait_cycles(600);
    started = u_memory.request_seen;
    if (started) begin
      note($sformatf("ring reset %0d ring cycles after the start header: sweep started", offset));
    end else begin
      note($sformatf("ring reset %0d ring cycles after the start header: no sweep", offset));
    end
    if (offset <= 0 && started) begin
      fail("a sweep started from a start packet that arrived during the ring reset");
    end
    if (offset >= 4 && !started) begin
      fail("no sweep although start was set for two ring cycles before the ring reset");
    end
    check_defaults("after the trial's ring reset");
    if (started) begin
      core_reset(CORE_RESET_CYCLES, 1'b1);
      wait_links("after the trial");
    end
    stay_quiet(1000, "after the trial");
  endtask

  // Resets run
  task automatic run_resets();
    check_defaults("after power-up from a random state");
    expect_status(32'h0000_0007, 32'h0, "during the power-up core reset");

    // Start right after the power-up core reset
    // Write the configuration while the core reset holds, and end the reset half a ring
    // cycle after the tile takes the start word. The sweep then starts a few core cycles
    // later, while any flop that the reset missed still holds its power-up value.
    prepare_sweep(0);
    configure(0);
    note("sweep 1: start a few core cycles after the power-up core reset");
    fork
      write_register(CONTROL, 32'h1);
      begin
        wait (ring_in_valid && ring_in_data == {1'b1, 15'h0, 8'h0, CONTROL});
        @(posedge ring_clk);
        @(posedge ring_clk);
        #5ns;
        rst_n = 1'b1;
        note("power-up core reset released");
      end
    join
    finish_sweep(0, "sweep 1");
    note("core reset alone with start held");
    core_reset(CORE_RESET_CYCLES, 1'b1);
    stay_quiet(2000, "after the core reset");
    wait_links("after the core reset");

    note("both resets together with start held");
    fork
      core_reset(CORE_RESET_CYCLES, 1'b1);
      ring_reset(RING_RESET_CYCLES);
    join
    check_defaults("after both resets");
    stay_quiet(2000, "after both resets");
    wait_links("after both resets");

    prepare_sweep(0);
    configure(0);
    write_register(CONTROL, 32'h1);
    finish_sweep(0, "sweep 2");
    note("ring reset alone after sweep 2");
    ring_reset(RING_RESET_CYCLES);
    check_defaults("after the ring reset");
    wait_status(DONE, 1'b0, 200, "done after the ring reset cleared start");
    stay_quiet(2000, "after the ring reset");

    // Send packets at the ring reset's release
    // The endpoint leaves its reset through two ring flops, so a packet whose header
    // comes at the second ring edge after ring_rst_n rises is cut, and one at the third
    // is taken.
    ring_reset(RING_RESET_CYCLES);
    u_ring.send_after_reset({1'b1, 15'h0, 8'h0, PLANES}, 32'h0000_0A5A, 2);
    expect_register(PLANES, 32'h0000_0FFF, 32'h0, "packet at the second ring edge after a ring reset");
    ring_reset(RING_RESET_CYCLES);
    u_ring.send_after_reset({1'b1, 15'h0, 8'h0, PLANES}, 32'h0000_0A5A, 3);
    expect_register(PLANES, 32'h0000_0FFF, 32'h0000_0A5A,
                    "packet at the third ring edge after a ring reset");
    note("ring reset release: a packet at the second edge cut, one at the third taken");

    for (int offset = -1; offset <= 5; offset++) begin
      start_trial(offset);
    end

    // Reset with quarters 1 to 3 stopped in a sweep
    prepare_sweep(0);
    configure(0);
    note("sweep 3: start, then a core reset with quarters 1 to 3 stopped");
    write_register(CONTROL, 32'h1);
    wait_writes(0, 700);
    reset_with_quarters_stopped(6, 2 * CORE_RESET_CYCLES);
    stay_quiet(2000, "after the reset with quarters 1 to 3 stopped");
    expect_status(32'h0000_0007, 32'h0, "after the reset with quarters 1 to 3 stopped");
    wait_links("after the reset with quarters 1 to 3 stopped");
    write_register(CONTROL, 32'h0);
    run_sweep(0, "sweep 4");
  endtask

  // Ring reset release run
  // Each trial drives raw words around the release of a six-cycle ring reset. Word j is
  // taken at ring edge j - 4, counted from the first ring edge after ring_rst_n rises.
  // The endpoint frames the words through the reset and takes the packets whose header
  // comes at edge 3 or later. Every packet that starts earlier is dropped whole.
  localparam int RELEASE_WORDS = 12;
  localparam int RELEASE_FIRST_EDGE = -4;
  localparam int RELEASE_TAKEN_EDGE = 3;
  localparam int RELEASE_RESET_CYCLES = 6;

  task automatic release_trial(input string what, input logic [32:0] words [RELEASE_WORDS]);
    longint      edge_zero;
    longint      expected_edge [$];
    logic [31:0] expected_word [$];
    bit          data_next;
    bit          taken;
    int          word_edge;
    int          errors;

    // Drive the words around the release
    u_ring.start_log();
    @(posedge ring_clk);
    #2ns;
    ring_rst_n = 1'b0;
    edge_zero = u_ring.edge_count + longint'(RELEASE_RESET_CYCLES - 1);
    for (int j = 0; j < RELEASE_WORDS; j++) begin
      @(posedge ring_clk);
      #1ns;
      u_ring.put_word(words[j][32], words[j][31:0]);
      if (j == RELEASE_RESET_CYCLES - 1) begin
        #1ns;
        ring_rst_n = 1'b1;
      end
    end
    @(posedge ring_clk);
    #1ns;
    u_ring.stop_log();

    // Frame the words as a later tile would
    data_next = 1'b0;
    taken = 1'b0;
    for (int j = 0; j < RELEASE_WORDS; j++) begin
      word_edge = j + RELEASE_FIRST_EDGE;
      if (!words[j][32]) begin
        data_next = 1'b0;
      end else if (!data_next) begin
        data_next = 1'b1;
        taken = word_edge >= RELEASE_TAKEN_EDGE;
        if (taken) begin
          expected_edge.push_back(edge_zero + longint'(word_edge + 2));
          expected_word.push_back({words[j][31:24], words[j][23:16] - 8'd1, words[j][15:0]});
        end
      end else begin
        data_next = 1'b0;
        if (taken) begin
          expected_edge.push_back(edge_zero + longint'(word_edge + 2));
          expected_word.push_back(words[j][31:0]);
        end
      end
    end

    // Compare the words that left the tile
    errors = 0;
    for (int n = 0; n < u_ring.log_word.size() || n < expected_word.size(); n++) begin
      if (n >= u_ring.log_word.size()) begin
        fail($sformatf("%s: word %h missing at ring edge %0d after the release", what,
                       expected_word[n], expected_edge[n] - edge_zero));
        errors++;
      end else if (n >= expected_word.size() || u_ring.log_edge[n] != expected_edge[n] ||
                   u_ring.log_word[n] != expected_word[n]) begin
        fail($sformatf("%s: ring_out word %h at ring edge %0d after the release, expected %s", what,
                       u_ring.log_word[n], u_ring.log_edge[n] - edge_zero,
                       n < expected_word.size() ?
                       $sformatf("%h at edge %0d", expected_word[n], expected_edge[n] - edge_zero) :
                       "none"));
        errors++;
      end
      if (errors >= 4) begin
        break;
      end
    end
    if (errors == 0) begin
      note($sformatf("%s: %0d words passed on as expected", what, expected_word.size()));
    end
  endtask

  task automatic run_ring_release();
    logic [32:0] words [RELEASE_WORDS];
    logic [31:0] value;
    wait_cycles(100);
    u_memory.request_seen = 1'b0;

    // Send a read of CONTROL whose header comes at edge 2
    words = '{default: '0};
    words[6] = {1'b1, 1'b0, 7'h00, 8'd0, 8'h00, CONTROL};
    words[7] = {1'b1, 1'b1, 7'h00, 8'd0, 8'h00, CONTROL};
    release_trial("header at edge 2", words);
    check_defaults("after a packet cut by the release");

    // Send packets back to back from edge 0
    // The data word of the packet at edge 2 looks like a write of CONTROL with start set,
    // and the header of the next packet like its data word.
    words = '{default: '0};
    words[4] = {1'b1, 1'b1, 15'h0, 8'h00, PLANES};
    words[5] = {1'b1, 32'h0000_0111};
    words[6] = {1'b1, 1'b1, 15'h0, 8'h00, OMEGA};
    words[7] = {1'b1, 1'b1, 15'h0, 8'h00, CONTROL};
    words[8] = {1'b1, 1'b1, 15'h0, 8'h00, PLANES};
    words[9] = {1'b1, 32'h0000_0A5A};
    words[10] = {1'b1, 1'b1, 15'h0, 8'h00, HALO_ENABLE};
    words[11] = {1'b1, 32'h0000_0005};
    release_trial("packets back to back from edge 0", words);
    expect_register(CONTROL, 32'h1, 32'h0, "CONTROL after packets back to back from edge 0");
    expect_register(OMEGA, 32'hFFFF_FFFF, 32'h0, "OMEGA from the packet at edge 2");
    expect_register(PLANES, 32'hFFF, 32'hA5A, "PLANES from the packet at edge 4");
    expect_register(HALO_ENABLE, 32'hF, 32'h5, "HALO_ENABLE from the packet at edge 6");

    // Send packets back to back from edge -3
    // The packet at edge 5 is a read for another tile and passes unchanged.
    words = '{default: '0};
    words[1] = {1'b1, 1'b1, 15'h0, 8'h00, CONTROL};
    words[2] = {1'b1, 32'h0000_0001};
    words[3] = {1'b1, 1'b1, 15'h0, 8'h00, PLANES};
    words[4] = {1'b1, 32'h0000_0007};
    words[5] = {1'b1, 1'b1, 15'h0, 8'h00, OMEGA};
    words[6] = {1'b1, 32'h1234_5678};
    words[7] = {1'b1, 1'b1, 15'h0, 8'h00, DST_HI};
    words[8] = {1'b1, 32'h0000_00C3};
    words[9] = {1'b1, 1'b0, 7'h00, 8'd2, 8'h00, ID};
    words[10] = {1'b1, 32'hCAFE_F00D};
    release_trial("packets back to back from edge -3", words);
    expect_register(CONTROL, 32'h1, 32'h0, "CONTROL after packets back to back from edge -3");
    expect_register(PLANES, 32'hFFF, 32'h0, "PLANES from the packet at edge -1");
    expect_register(OMEGA, 32'hFFFF_FFFF, 32'h0, "OMEGA from the packet at edge 1");
    expect_register(DST_HI, 32'hFF, 32'hC3, "DST_HI from the packet at edge 3");

    // Check that no sweep started
    wait_cycles(300);
    if (u_memory.request_seen) begin
      fail("a sweep started from words sent at the ring reset's release");
      write_register(CONTROL, 32'h0);
      core_reset(CORE_RESET_CYCLES, 1'b1);
      wait_links("after the release trials");
    end
    read_register(CONTROL, value);
    note($sformatf("ring reset release: CONTROL %h after the trials", value));
    ring_reset(RING_RESET_CYCLES);
  endtask

  // Held request run
  // A sweep that a held request follows ends in error. The core must withdraw the request,
  // show done with error until start falls, refuse the next start and keep error until the
  // next sweep.
  task automatic held_error_round(input bit write_error);
    logic [31:0] status;
    int          error_index;
    int          returned_before;
    string       what;
    what = write_error ? "write error before a held request" : "read error before a held request";

    // Start sweep A
    prepare_sweep(0);
    u_memory.clear_window(1, dest_base[1]);
    configure(0);
    returned_before = write_error ? u_memory.writes_responded : u_memory.reads_returned;
    note($sformatf("%s: sweep A starts", what));
    write_register(CONTROL, 32'h1);
    wait_writes(0, 20);

    // Hold sweep B
    write_register(CONTROL, 32'h0);
    write_register(DST_LO, {dest_base[1][31:6], 6'h0});
    write_register(DST_HI, {24'h0, dest_base[1][39:32]});
    write_register(CONTROL, 32'h1);
    expect_status(32'h0000_0007, 32'h1, {what, ", sweep B held"});

    // Fail sweep A
    // Restart the read order once A has drained, so that a sweep B that runs anyway
    // reads in order.
    if (write_error) begin
      error_index = u_memory.sweep_writes + 8;
      u_memory.write_error_at = error_index;
    end else begin
      error_index = u_memory.read_index + 8;
      u_memory.read_error_at = error_index;
    end
    note($sformatf("%s: error response at transaction %0d of sweep A", what, error_index));
    while ((write_error ? u_memory.writes_responded : u_memory.reads_returned) <=
           returned_before + error_index || u_memory.outstanding() != 0) begin
      @(posedge clk);
    end
    u_memory.restart_sweep();
    u_memory.read_error_at = -1;
    u_memory.write_error_at = -1;

    // Expect done with error and no sweep B
    wait_status(DONE, 1'b1, SWEEP_TIMEOUT, what);
    read_status(status);
    if (status[2:0] != 3'b110) begin
      fail($sformatf("%s: STATUS %h at the end, expected done and error", what, status));
    end
    keep_error(what, ", start held");
    refused_start(what);
  endtask

  // Check that sweep B has not run and that done and error stay while start is set
  // Then clear start: error must stay.
  task automatic keep_error(input string what, input string when);
    if (u_memory.window_writes[1] != 0) begin
      fail($sformatf("%s: sweep B ran after the error end (%0d writes)", what,
                     u_memory.window_writes[1]));
    end
    stay_quiet(500, {what, when});
    expect_status(32'h0000_0007, 32'h6, {what, when});

    // Clear start and keep error
    release_start(what);
    expect_status(32'h0000_0007, 32'h4, {what, ", start cleared"});
  endtask

  // Take every link down and disable the sides
  task automatic links_down();
    halo_enable = 4'h0;
    u_west.present = 1'b0;
    u_south.present = 1'b0;
    u_east.present = 1'b0;
    u_north.present = 1'b0;
    wait_cycles(200);
  endtask

  task automatic run_held_error();
    links_down();
    held_error_round(1'b0);
    held_error_round(1'b1);

    // Run a sweep with the case's links
    // The next accepted request clears error.
    switch_case("small");
    wait_links("after the held-request errors");
    run_sweep(0, "sweep after the held-request errors");
    expect_status(32'h0000_0007, 32'h0, "after the sweep that followed the errors");
  endtask

  // A sweep ends in error while the host queues the next
  // The host clears start during sweep A, writes sweep B's configuration and sets start
  // again. Sweep A ends in error at some point in that sequence: while start is cleared
  // (trial 0), or before the clearing reaches the core, later in each trial. Whatever the
  // order, the host's reads after setting start show done and error, and sweep B runs
  // only from a later start.
  localparam int QUEUED_ERROR_TRIALS = 4;
  int queued_end_before = 0;
  int queued_end_after = 0;

  // Read whether sweep A ended before its clearing
  // Called 30 cycles after the clearing, when the core has seen start fall and the status
  // word has followed: busy, or done with error, means that A ended after the core saw start
  // fall; error without done or busy means that A ended before and the fall cleared done.
  task automatic classify_queued_end(input string what);
    logic [31:0] status;
    wait_cycles(30);
    read_status(status);
    case (status[2:0])
      3'b001, 3'b110: begin
        queued_end_after++;
        note($sformatf("%s: STATUS %h after the clearing, A ends after it", what, status));
      end
      3'b100: begin
        queued_end_before++;
        note($sformatf("%s: STATUS %h after the clearing, A ended before it", what, status));
      end
      default: fail($sformatf("%s: STATUS %h after the clearing", what, status));
    endcase
  endtask

  task automatic queued_error_trial(input int trial);
    logic [31:0] status;
    int          responses_before;
    int          delay;
    string       what;
    what = $sformatf("queued error %0d", trial);
    delay = trial == 0 ? 0 : 40 << (2 * (trial - 1));

    // Start sweep A
    prepare_sweep(0);
    u_memory.clear_window(1, dest_base[1]);
    configure(0);
    note($sformatf("%s: sweep A starts", what));
    write_register(CONTROL, 32'h1);
    wait_writes(0, 200);

    // Fail sweep A, with start cleared first in trial 0 and after the error in the others
    if (trial == 0) begin
      write_register(CONTROL, 32'h0);
      classify_queued_end(what);
    end
    responses_before = u_memory.error_responses;
    u_memory.read_error_at = u_memory.read_index + 2;
    while (u_memory.error_responses == responses_before) begin
      @(posedge clk);
    end
    u_memory.read_error_at = -1;
    if (trial == 0) begin
      while (u_memory.outstanding() != 0) begin
        @(posedge clk);
      end
      wait_cycles(100);
    end else begin
      wait_cycles(delay);
      write_register(CONTROL, 32'h0);
      classify_queued_end(what);
    end
    note($sformatf("%s: start cleared, error response %0d cycles before", what, delay));

    // Queue sweep B
    write_register(PLANES, 32'(planes));
    write_register(SRC_LO, {source_base[31:6], 6'h15});
    write_register(SRC_HI, {24'h0, source_base[39:32]});
    write_register(DST_LO, {dest_base[1][31:6], 6'h0});
    write_register(DST_HI, {24'h0, dest_base[1][39:32]});
    write_register(OMEGA, {omega_minus, omega_plus});
    write_register(HALO_ENABLE, {28'h0, halo_enable});
    write_register(CONTROL, 32'h1);

    // Expect done with error and no sweep B
    wait_status(DONE, 1'b1, SWEEP_TIMEOUT, what);
    read_status(status);
    if (status[2:0] != 3'b110) begin
      fail($sformatf("%s: STATUS %h after setting start, expected done and error", what, status));
    end
    if (u_memory.outstanding() != 0) begin
      fail($sformatf("%s: %0d AXI transactions outstanding at done", what, u_memory.outstanding()));
    end
    u_memory.restart_sweep();
    keep_error(what, ", start set");
  endtask

  task automatic run_queued_error();
    links_down();
    for (int trial = 0; trial < QUEUED_ERROR_TRIALS; trial++) begin
      queued_error_trial(trial);
    end
    if (queued_end_before == 0 || queued_end_after == 0) begin
      fail($sformatf("queued error: %0d ends before the clearing and %0d after, both orders due",
                     queued_end_before, queued_end_after));
    end

    // Run sweep B from a new start
    // B runs with the case's links, whose results the memory holds, and the accept clears
    // error.
    switch_case("small");
    wait_links("after the queued errors");
    prepare_sweep(1);
    configure(1);
    note("queued error: sweep B starts");
    write_register(CONTROL, 32'h1);
    finish_sweep(1, "queued error, sweep B");
    release_start("queued error, sweep B");
    expect_status(32'h0000_0007, 32'h0, "after sweep B");
  endtask

  // A held request withdrawn around an error end
  // Sweep B is held while sweep A of three planes runs with writes answered after 2 cycles.
  // A ends in error, and the host clears start to withdraw B, writes B's configuration again
  // and sets start, reading STATUS only after that. In the stepped trials A's last write gets
  // SLVERR, and its response comes one cycle later in each trial while the clearing is
  // written as that write arrives, so that the clearing reaches the core from three cycles
  // after the end to two before it, through the end's own cycle. In the last two trials
  // reads are answered after 276 cycles and an error in mid-sweep, on a write and then on a
  // read, ends A, and the clearing is written once rx_ready has fallen on every side.
  // Whatever the order, the host's reads must show done and error, and B must not run.
  // WITHDRAWN_DELAY places the window from the latencies of the ring and of the start
  // synchronizer, so a change to either moves it away from the end's cycle.
  localparam int WITHDRAWN_STEPS = 6;
  localparam int WITHDRAWN_DELAY = 25;
  localparam int WITHDRAWN_LATENCY = 276;
  localparam int WITHDRAWN_PLANES = 3;
  longint withdrawn_lead [WITHDRAWN_STEPS];

  // Write a sweep's configuration with start cleared, then set start
  task automatic restart_request(input int window);
    write_register(CONTROL, 32'h0);
    configure(window);
    write_register(CONTROL, 32'h1);
  endtask

  task automatic wait_drained();
    while (u_memory.outstanding() != 0) begin
      @(posedge clk);
    end
  endtask

  // Wait for the rx_ready drop that follows an error end
  task automatic wait_all_low(input string what);
    longint deadline;
    deadline = core_cycle + longint'(SWEEP_TIMEOUT);
    while (all_low_run == 0 && core_cycle < deadline) begin
      @(posedge clk);
    end
    if (all_low_run == 0) begin
      fail($sformatf("%s: no rx_ready drop after the error", what));
    end
  endtask

  task automatic withdrawn_error_trial(input int trial);
    logic [31:0] status;
    longint      clear_cycle;
    int          last_write;
    int          responses_before;
    bit          stepped;
    string       what;
    what = $sformatf("withdrawn error %0d", trial);
    stepped = trial < WITHDRAWN_STEPS;
    last_write = 640 * planes - 1;

    // Start sweep A
    prepare_sweep(0);
    u_memory.clear_window(1, dest_base[1]);
    configure(0);
    u_memory.latency_min = stepped ? 150 : WITHDRAWN_LATENCY;
    u_memory.latency_max = u_memory.latency_min;
    if (stepped) begin
      u_memory.write_error_at = last_write;
      u_memory.last_response_delay = WITHDRAWN_DELAY + trial;
    end
    note($sformatf("%s: sweep A starts", what));
    write_register(CONTROL, 32'h1);
    wait_writes(0, 200);

    // Hold sweep B
    restart_request(1);
    if (u_memory.sweep_writes > last_write) begin
      fail($sformatf("%s: sweep A wrote its last beat before sweep B was held", what));
    end

    // Fail sweep A in mid-sweep and wait for the end
    if (!stepped) begin
      responses_before = u_memory.error_responses;
      if (trial == WITHDRAWN_STEPS) begin
        u_memory.write_error_at = u_memory.sweep_writes + 8;
      end else begin
        u_memory.read_error_at = u_memory.read_index + 8;
      end
      while (u_memory.error_responses == responses_before) begin
        @(posedge clk);
      end
      wait_all_low(what);
      wait_drained();
      u_memory.restart_sweep();
      note($sformatf("%s: error end, rx_ready low since cycle %0d", what, all_low_cycle));
    end

    // Withdraw B and set it up again
    // In the stepped trials, restart the read order once A has drained, so that a sweep B
    // that runs anyway reads in order.
    if (stepped) begin
      wait (u_memory.sweep_writes > last_write);
      clear_cycle = core_cycle;
      fork
        restart_request(1);
        begin
          wait_drained();
          u_memory.restart_sweep();
          wait_all_low(what);
          withdrawn_lead[trial] = all_low_cycle - clear_cycle;
          note($sformatf("%s: clearing written %0d cycles before rx_ready fell", what,
                         withdrawn_lead[trial]));
        end
      join
    end else begin
      restart_request(1);
    end
    u_memory.write_error_at = -1;
    u_memory.read_error_at = -1;
    u_memory.last_response_delay = 0;

    // Expect done with error and no sweep B
    wait_status(DONE, 1'b1, SWEEP_TIMEOUT, what);
    read_status(status);
    if (status[2:0] != 3'b110) begin
      fail($sformatf("%s: STATUS %h after setting start, expected done and error", what, status));
    end
    keep_error(what, ", start set again");
  endtask

  task automatic run_withdrawn_error();
    links_down();
    memory_sweep("small", WITHDRAWN_PLANES);
    u_memory.response_min = 2;
    u_memory.response_max = 2;
    for (int trial = 0; trial < WITHDRAWN_STEPS + 2; trial++) begin
      withdrawn_error_trial(trial);
    end

    // Check that each stepped trial moved the end by one cycle against the clearing
    for (int trial = 1; trial < WITHDRAWN_STEPS; trial++) begin
      if (withdrawn_lead[trial] != withdrawn_lead[0] + longint'(trial)) begin
        fail($sformatf("withdrawn error %0d: clearing %0d cycles before the drop, expected %0d",
                       trial, withdrawn_lead[trial], withdrawn_lead[0] + longint'(trial)));
      end
    end
    u_memory.latency_min = 150;
    u_memory.latency_max = 150;
    u_memory.response_min = 4;
    u_memory.response_max = 4;

    // Run sweep B from a new start
    // B runs with the case's links, whose results the memory holds, and the accept clears
    // error.
    switch_case("small");
    wait_links("after the withdrawn requests");
    prepare_sweep(1);
    configure(1);
    note("withdrawn error: sweep B starts");
    write_register(CONTROL, 32'h1);
    finish_sweep(1, "withdrawn error, sweep B");
    release_start("withdrawn error, sweep B");
    expect_status(32'h0000_0007, 32'h0, "after sweep B");
  endtask

  // STATUS word run
  // Read STATUS in back-to-back packets across sweep ends, and check that every word is a
  // state of the core, in the order in which the core passes through them: idle, a
  // request pending with the last sweep's error still set, busy, then the end state. The
  // trials move the end by single core cycles against the ring edges.
  localparam int STATUS_READS = 40;
  localparam int STATUS_ERROR_TRIALS = 20;

  task automatic check_status_words(input logic [31:0] values [$], input bit last_error,
                                    input logic [2:0] end_state, input string what);
    int stage;
    int next;
    stage = 0;
    foreach (values[n]) begin
      case (values[n][2:0])
        {last_error, 2'b00}: next = 0;
        3'b101: next = last_error ? 1 : -1;
        3'b001: next = 2;
        end_state: next = 3;
        default: next = -1;
      endcase
      if (next < stage) begin
        fail($sformatf("%s: STATUS read %0d of %0d is %h after %h", what, n, values.size(),
                       values[n], n > 0 ? values[n - 1] : 32'h0));
        return;
      end
      stage = next;
    end
    if (stage != 3) begin
      fail($sformatf("%s: the burst of %0d reads ended before the sweep (last %h)", what,
                     values.size(), values[values.size() - 1]));
    end
  endtask

  task automatic run_status_word();
    logic [31:0] values [$];
    string       what;

    // Read across the ends of good sweeps
    wait_links("status word");
    for (int trial = 0; trial < 2; trial++) begin
      what = $sformatf("good sweep %0d", trial);
      prepare_sweep(0);
      configure(0);
      u_memory.last_response_delay = 100 + 7 * trial;
      write_register(CONTROL, 32'h1);
      wait_writes(0, 640 * planes - 8);
      u_ring.read_burst(STATUS, STATUS_READS, values);
      check_status_words(values, 1'b0, 3'b010, what);
      finish_sweep(0, what);
      release_start(what);
    end
    u_memory.last_response_delay = 0;

    // Read across error ends with the links down
    // An error end comes a fixed time after the error response, so each latency step
    // moves it by one or two core cycles, and the error index moves it further.
    links_down();
    configure(0);
    for (int trial = 0; trial < STATUS_ERROR_TRIALS; trial++) begin
      what = $sformatf("error sweep %0d", trial);
      prepare_sweep(0);
      u_memory.latency_min = 60 + trial / 2;
      u_memory.latency_max = 60 + trial / 2;
      u_memory.read_error_at = 12 + trial % 2;
      write_register(CONTROL, 32'h1);
      u_ring.read_burst(STATUS, STATUS_READS, values);
      check_status_words(values, trial > 0, 3'b110, what);
      write_register(CONTROL, 32'h0);
      wait_status(DONE, 1'b0, 200, what);
      refused_start(what);
    end
    u_memory.read_error_at = -1;
    u_memory.latency_min = 150;
    u_memory.latency_max = 150;
    note($sformatf("status word: %0d error ends and 2 good ends read in every other ring cycle",
                   STATUS_ERROR_TRIALS));

    // Restore the case's links
    switch_case("small");
    wait_links("after the status word trials");
  endtask

  // Run further tests after the named one
  task automatic run_further(input string names);
    string name;
    int    start;
    start = 0;
    for (int n = 0; n <= names.len(); n++) begin
      if (n == names.len() || names[n] == ",") begin
        name = names.substr(start, n - 1);
        start = n + 1;
        note($sformatf("then test %s", name));
        case (name)
          "ring_release": run_ring_release();
          "held_error": run_held_error();
          "queued_error": run_queued_error();
          "withdrawn_error": run_withdrawn_error();
          "status_word": run_status_word();
          "planes_held": run_planes_held();
          "planes_late": run_planes_late();
          "halo_eager": run_halo_eager();
          "write_stall": run_write_stall();
          default: fail($sformatf("unknown test %s after %s", name, test_name));
        endcase
      end
    end
  endtask

  // Set the memory to a case and plane count for the next sweep
  // Call it between a sweep's last write response and the next sweep's first read. The held
  // cases have fluid cells in plane 1 alone, so a sweep over their first three planes has the
  // result of their first three planes.
  task automatic memory_sweep(input string name, input int plane_count);
    bit ok;
    u_memory.load_case(name, 4, ok);
    if (!ok) begin
      fail($sformatf("memory: case %s not loaded", name));
    end
    u_memory.planes = plane_count;
    u_memory.build_read_order();
    planes = plane_count;
  endtask

  task automatic queue_neighbour_sweeps(input int plane_count, input logic [3:0] side_enable);
    bit ok [4];
    u_west.queue_sweep(plane_count, side_enable, ok[0]);
    u_south.queue_sweep(plane_count, side_enable, ok[1]);
    u_east.queue_sweep(plane_count, side_enable, ok[2]);
    u_north.queue_sweep(plane_count, side_enable, ok[3]);
    if (!ok[0] || !ok[1] || !ok[2] || !ok[3]) begin
      fail("next sweep not queued in the neighbours");
    end
  endtask

  task automatic restore_neighbours();
    u_west.restore_defaults();
    u_south.restore_defaults();
    u_east.restore_defaults();
    u_north.restore_defaults();
  endtask

  // Set start again for a sweep of another plane count while the sweep runs
  task automatic hold_sweep(input int plane_count, input logic [3:0] side_enable, input int window,
                            input string what);
    write_register(CONTROL, 32'h0);
    write_register(PLANES, 32'(plane_count));
    write_register(HALO_ENABLE, {28'h0, side_enable});
    write_register(DST_LO, {dest_base[window][31:6], 6'h0});
    write_register(DST_HI, {24'h0, dest_base[window][39:32]});
    write_register(CONTROL, 32'h1);
    if (u_memory.window_complete(0)) begin
      fail($sformatf("%s: the running sweep ended before start was set again", what));
    end
    note($sformatf("%s: start set again with %0d planes while the sweep runs", what, plane_count));
  endtask

  // Check a sweep that a held start follows, as its last write is answered
  task automatic finish_held_sweep(input int window, input int reads_end, input string what);
    longint deadline;
    deadline = core_cycle + longint'(SWEEP_TIMEOUT);
    while (!(u_memory.window_complete(window) && u_memory.outstanding() == 0) &&
           core_cycle < deadline) begin
      @(posedge clk);
    end
    check_window(window, what);
    if (u_memory.reads_accepted != reads_end) begin
      fail($sformatf("%s: %0d reads before the held sweep's memory was set, expected %0d", what,
                     u_memory.reads_accepted, reads_end));
    end
  endtask

  // Finish the held sweep and check two sequences on every side
  task automatic finish_second_sweep(input int window, input string what);
    logic [31:0] status;
    wait_status(DONE, 1'b1, SWEEP_TIMEOUT, what);
    read_status(status);
    if (status[ERROR] || status[BUSY]) begin
      fail($sformatf("%s: done with STATUS %h", what, status));
    end
    check_window(window, what);
    wait_cycles(200);
    u_west.check_sequences(2, 2);
    u_south.check_sequences(2, 2);
    u_east.check_sequences(2, 2);
    u_north.check_sequences(2, 2);
    release_start(what);
  endtask

  // Held start with another plane count
  // Sweep A of four planes runs with every neighbor sending as its credits allow. After A's
  // 100th read the host sets up sweep B of three planes and sets start again, so that B is
  // held and starts as A ends, while the receivers still hold flits of A.
  task automatic run_planes_held();
    int reads_before;
    restore_neighbours();
    switch_case("held");
    wait_links("held start");
    prepare_sweep(0);
    u_memory.clear_window(1, dest_base[1]);
    configure(0);
    reads_before = u_memory.reads_accepted;
    note("sweep A of four planes: start");
    write_register(CONTROL, 32'h1);
    wait (u_memory.reads_accepted >= reads_before + HELD_READS);
    hold_sweep(3, halo_enable, 1, "sweep B of three planes");
    queue_neighbour_sweeps(3, halo_enable);
    finish_held_sweep(0, reads_before + 640 * planes, "sweep A of four planes");
    memory_sweep("held", 3);
    finish_second_sweep(1, "sweep B of three planes");
  endtask

  // Late flits with another plane count
  // In sweep A of four planes the e and n sides are disabled with their links up, and their
  // neighbors stop after 30 flits. Sweep B of three planes, with every side enabled, is held
  // during A. The two neighbors go on from B's first read in a random 5% of the cycles, so
  // that the rest of A's flits arrive while B runs, to be discarded, and B's flits follow.
  task automatic run_planes_late();
    int reads_before;
    restore_neighbours();
    switch_case("held_off");
    link_all_sides();
    u_east.pause_after = 30;
    u_east.pause_cycles = HOLD_CYCLES;
    u_east.send_percent = 5;
    u_north.pause_after = 30;
    u_north.pause_cycles = HOLD_CYCLES;
    u_north.send_percent = 5;
    void'($urandom(32'd2));
    wait_links("late flits");
    prepare_sweep(0);
    u_memory.clear_window(1, dest_base[1]);
    configure(0);
    reads_before = u_memory.reads_accepted;
    note("sweep A of four planes, e and n disabled: start");
    write_register(CONTROL, 32'h1);
    wait (u_memory.reads_accepted >= reads_before + HELD_READS);
    hold_sweep(3, 4'hF, 1, "sweep B of three planes, every side enabled");
    queue_neighbour_sweeps(3, 4'hF);
    finish_held_sweep(0, reads_before + 640 * planes, "sweep A of four planes, e and n disabled");
    memory_sweep("held", 3);

    // Let the e and n neighbors go on at B's first read
    wait (u_memory.reads_accepted > reads_before + 640 * 4);
    if (!u_east.send_active || u_east.sweeps_sent != 0 || !u_north.send_active ||
        u_north.sweeps_sent != 0) begin
      fail("the e and n neighbours finished sweep A before sweep B started");
    end
    u_east.resume();
    u_north.resume();
    note("e and n neighbours send the rest of sweep A's flits and then sweep B's");
    finish_second_sweep(1, "sweep B of three planes, every side enabled");
  endtask

  // Neighbors that run ahead
  // Every neighbor sends each sweep's flits as soon as its credits allow, the next sweep's
  // while the tile still runs the current one, and the south only in a random 30% of the
  // cycles, so that several receivers take a flit every two cycles in the same frames. Sweeps
  // of three planes follow each other by the host procedure. The random draw restarts from a
  // set seed, so that the run does not depend on what ran before.
  task automatic run_halo_eager();
    bit          ok [4];
    logic [31:0] status;
    longint      deadline;
    string       what;
    restore_neighbours();
    switch_case("held");
    memory_sweep("held", 3);
    u_west.use_sweep(3, halo_enable, ok[0]);
    u_south.use_sweep(3, halo_enable, ok[1]);
    u_east.use_sweep(3, halo_enable, ok[2]);
    u_north.use_sweep(3, halo_enable, ok[3]);
    if (!ok[0] || !ok[1] || !ok[2] || !ok[3]) begin
      fail("neighbour sequences not set to three planes");
      return;
    end
    reset_neighbour_counts();
    u_west.send_ahead(EAGER_SWEEPS);
    u_east.send_ahead(EAGER_SWEEPS);
    u_north.send_ahead(EAGER_SWEEPS);
    u_south.send_ahead(EAGER_SWEEPS);
    u_south.send_percent = 30;
    void'($urandom(32'd2));
    wait_links("eager neighbours");
    for (int sweep = 1; sweep <= EAGER_SWEEPS; sweep++) begin
      what = $sformatf("eager sweep %0d", sweep);
      u_memory.clear_window(0, dest_base[0]);
      u_memory.restart_sweep();
      configure(0);
      note($sformatf("%s: start", what));
      write_register(CONTROL, 32'h1);
      wait_status(DONE, 1'b1, SWEEP_TIMEOUT, what);
      read_status(status);
      if (status[ERROR] || status[BUSY]) begin
        fail($sformatf("%s: done with STATUS %h", what, status));
      end
      check_window(0, what);
      release_start(what);
    end

    // Check that every neighbor sent its last sequence and holds its full pools
    deadline = core_cycle + 2000;
    while ((u_west.send_active || u_south.send_active || u_east.send_active ||
            u_north.send_active) && core_cycle < deadline) begin
      @(posedge clk);
    end
    wait_cycles(200);
    u_west.check_sequences(EAGER_SWEEPS, EAGER_SWEEPS);
    u_south.check_sequences(EAGER_SWEEPS, EAGER_SWEEPS);
    u_east.check_sequences(EAGER_SWEEPS, EAGER_SWEEPS);
    u_north.check_sequences(EAGER_SWEEPS, EAGER_SWEEPS);
  endtask

  // Test selection
  initial begin
    bit    ok;
    string further_names;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    source_base = 40'h3C_0001_2340 & ~40'h3F;
    dest_base[0] = 40'hA5_7FF0_0000;
    dest_base[1] = 40'h01_0000_8000;
    case (test_name)
      "workload", "solids", "disabled", "wide": case_name = test_name;
      "credit_rate": case_name = "rate";
      "axi_stalls", "halo_skew", "halo_stall", "ring", "core_reset", "link", "resets",
      "axi_error", "long_column": case_name = "small";
      "ring_release", "held_error", "queued_error", "withdrawn_error", "status_word",
      "planes_held", "planes_late", "halo_eager", "write_stall": case_name = "small";
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    // Hold the resets run in the test mode from time 0, before the first core clock edge
    if (test_name == "resets") begin
      test_mode = 1'b1;
    end
    void'($urandom(32'd20260301));
    note($sformatf("test %s, core clock %0.3f ns", test_name, period_ns));
    load_case(ok);
    if (!ok) begin
      fail("case files missing or malformed");
      finish_run();
    end
    watchdog_limit = test_name == "ring" || test_name == "resets" ? 150000 : 100000;

    // Release the resets
    // The resets run releases the core reset itself, after configuring the ring.
    if (test_name == "resets") begin
      reset_top_in_test_mode(6);
      power_up_ring(RING_RESET_CYCLES);
    end else begin
      power_up(40, 6);
    end

    case (test_name)
      "workload": begin
        run_workload();
        switch_case("rate");
        run_credit_rate();
      end
      "credit_rate": run_credit_rate();
      "solids": run_single("solids sweep");
      "wide": run_single("wide sweep");
      "disabled": run_disabled();
      "axi_stalls": run_axi_stalls();
      "halo_skew": run_halo_skew();
      "halo_stall": run_halo_stall();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "link": run_link();
      "resets": run_resets();
      "axi_error": run_axi_error();
      "long_column": run_long_column();
      "ring_release": run_ring_release();
      "held_error": run_held_error();
      "queued_error": run_queued_error();
      "withdrawn_error": run_withdrawn_error();
      "status_word": run_status_word();
      "planes_held": run_planes_held();
      "planes_late": run_planes_late();
      "halo_eager": run_halo_eager();
      "write_stall": run_write_stall();
      default: ;
    endcase
    if ($value$plusargs("then=%s", further_names)) begin
      run_further(further_names);
    end
    wait_cycles(20);
    finish_run();
  end

endmodule
