// Register ring unit test
`timescale 1ns / 1ps

module lbm_register_ring_tb;

  localparam int LOG_DEPTH = 8192;
  localparam int REPORT_LIMIT = 20;
  localparam int STATUS_LAG = 7;
  localparam logic [31:0] ID_VALUE = 32'h4C42_4D31;

  logic        clk;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        start_level;
  logic [11:0] cfg_planes;
  logic [39:0] cfg_src_base;
  logic [39:0] cfg_dst_base;
  logic [15:0] cfg_omega_plus;
  logic [15:0] cfg_omega_minus;
  logic [3:0]  cfg_halo_enable;
  logic        status_busy;
  logic        status_done;
  logic        status_error;
  logic [3:0]  status_link_up;

  lbm_register_ring dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .start_level     (start_level),
    .cfg_planes      (cfg_planes),
    .cfg_src_base    (cfg_src_base),
    .cfg_dst_base    (cfg_dst_base),
    .cfg_omega_plus  (cfg_omega_plus),
    .cfg_omega_minus (cfg_omega_minus),
    .cfg_halo_enable (cfg_halo_enable),
    .status_busy     (status_busy),
    .status_done     (status_done),
    .status_error    (status_error),
    .status_link_up  (status_link_up)
  );

  // Clocks
  initial begin
    ring_clk = 1'b0;
    forever #5 ring_clk = ~ring_clk;
  end

  initial begin
    clk = 1'b0;
    #0.3;
    forever #0.5 clk = ~clk;
  end

  int edge_count = 0;
  int passed = 0;
  int failed = 0;
  bit checking = 1'b0;

  int last_sample_edge;
  logic        out_log_valid [LOG_DEPTH];
  logic [31:0] out_log_data [LOG_DEPTH];

  // Reference model state
  logic [31:0] model_register [10];
  logic        model_pending_valid;
  logic        model_pending_taken;
  logic [31:0] model_pending_data;
  logic        model_expect_data;
  logic        model_packet_taken;
  logic        model_here;
  logic        model_write;
  logic [7:0]  model_index;
  logic        expected_valid;
  logic [31:0] expected_data;
  logic        expected_status;

  // Status inputs of the last ring cycles, a read may return any of them
  logic [6:0]  status_history [$];
  int          status_edge [$];

  function automatic logic [31:0] writable_mask(input logic [7:0] index);
    case (index)
      8'd1: return 32'h0000_0001;
      8'd3: return 32'h0000_0FFF;
      8'd4: return 32'hFFFF_FFC0;
      8'd5: return 32'h0000_00FF;
      8'd6: return 32'hFFFF_FFC0;
      8'd7: return 32'h0000_00FF;
      8'd8: return 32'hFFFF_FFFF;
      8'd9: return 32'h0000_000F;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] status_word(input logic [6:0] status);
    return {24'd0, status[6:3], 1'b0, status[2:0]};
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] index);
    if (index == 8'd0) begin
      return ID_VALUE;
    end
    if (index < 8'd10) begin
      return model_register[index[3:0]];
    end
    return 32'd0;
  endfunction

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("ring: MISMATCH at edge %0d: %s", edge_count, what);
      end
    end
  endtask

  // Check a STATUS read against the recent status inputs
  function automatic bit status_seen(input logic [31:0] value);
    foreach (status_history[n]) begin
      if (value === status_word(status_history[n])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Step the model on every edge
  // The framing follows the words through a ring reset, and a packet is taken
  // only if its header came after the reset.
  task automatic step_model();
    logic [6:0] status;
    edge_count++;
    expected_status = 1'b0;
    if (!ring_rst_n) begin
      checking = 1'b1;
      for (int i = 0; i < 10; i++) begin
        model_register[i] = 32'd0;
      end
      model_expect_data = model_pending_valid && !model_expect_data;
      model_packet_taken = 1'b0;
      expected_valid = 1'b0;
      status_history.delete();
      status_edge.delete();
      status_history.push_back(7'd0);
      status_edge.push_back(edge_count);
    end else begin
      expected_valid = 1'b0;
      expected_data = model_pending_data;
      if (model_pending_valid && !model_expect_data) begin
        expected_valid = model_pending_taken;
        expected_data[23:16] = model_pending_data[23:16] - 8'd1;
        model_here = model_pending_data[23:16] == 8'd0;
        model_write = model_pending_data[31];
        model_index = model_pending_data[7:0];
        model_packet_taken = model_pending_taken;
        model_expect_data = 1'b1;
      end else begin
        if (model_pending_valid && model_packet_taken) begin
          expected_valid = model_pending_taken;
          if (model_here && model_write && model_index < 8'd10) begin
            model_register[model_index[3:0]] = model_pending_data & writable_mask(model_index);
          end
          if (model_here && !model_write) begin
            expected_data = model_read(model_index);
            expected_status = model_index == 8'd2;
          end
        end
        model_expect_data = 1'b0;
      end
    end

    // Keep the inputs of the last STATUS_LAG ring cycles
    status = {status_link_up, status_error, status_done, status_busy};
    if (ring_rst_n && status !== status_history[status_history.size() - 1]) begin
      status_history.push_back(status);
      status_edge.push_back(edge_count);
    end
    while (status_edge.size() > 1 && status_edge[1] <= edge_count - STATUS_LAG - 1) begin
      void'(status_history.pop_front());
      void'(status_edge.pop_front());
    end
    model_pending_valid = ring_in_valid;
    model_pending_taken = ring_in_valid && ring_rst_n;
    model_pending_data = ring_in_data;
  endtask

  always @(posedge ring_clk) begin
    step_model();
  end

  // Compare outputs between edges
  always @(negedge ring_clk) begin
    if (edge_count < LOG_DEPTH) begin
      out_log_valid[edge_count] <= ring_out_valid;
      out_log_data[edge_count] <= ring_out_data;
    end
    if (checking) begin
      check(ring_out_valid === expected_valid, $sformatf("ring_out_valid %b, expected %b", ring_out_valid, expected_valid));
      if (expected_valid && expected_status) begin
        check(status_seen(ring_out_data), $sformatf("STATUS read %h, not a status of the last %0d ring cycles", ring_out_data, STATUS_LAG));
      end else if (expected_valid) begin
        check(ring_out_data === expected_data, $sformatf("ring_out_data %h, expected %h", ring_out_data, expected_data));
      end
      check(start_level === model_register[1][0], $sformatf("start_level %b", start_level));
      check(cfg_planes === model_register[3][11:0], $sformatf("cfg_planes %h", cfg_planes));
      check(cfg_src_base === {model_register[5][7:0], model_register[4]}, $sformatf("cfg_src_base %h", cfg_src_base));
      check(cfg_dst_base === {model_register[7][7:0], model_register[6]}, $sformatf("cfg_dst_base %h", cfg_dst_base));
      check(cfg_omega_plus === model_register[8][15:0], $sformatf("cfg_omega_plus %h", cfg_omega_plus));
      check(cfg_omega_minus === model_register[8][31:16], $sformatf("cfg_omega_minus %h", cfg_omega_minus));
      check(cfg_halo_enable === model_register[9][3:0], $sformatf("cfg_halo_enable %h", cfg_halo_enable));
    end
  end

  // Drivers
  task automatic drive(input logic valid, input logic [31:0] data);
    @(posedge ring_clk);
    #2;
    ring_rst_n = 1'b1;
    ring_in_valid = valid;
    ring_in_data = data;
    last_sample_edge = edge_count + 1;
  endtask

  task automatic drive_reset(input logic valid, input logic [31:0] data);
    @(posedge ring_clk);
    #2;
    ring_rst_n = 1'b0;
    ring_in_valid = valid;
    ring_in_data = data;
    last_sample_edge = edge_count + 1;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      drive(1'b0, $urandom);
    end
  endtask

  function automatic logic [31:0] header(input logic write, input logic [7:0] hops, input logic [7:0] index);
    return {write, 7'd0, hops, 8'd0, index};
  endfunction

  task automatic send_packet(input logic write, input logic [7:0] hops, input logic [7:0] index, input logic [31:0] data);
    drive(1'b1, header(write, hops, index));
    drive(1'b1, data);
  endtask

  // Check the words of the last packet once they have left
  task automatic expect_last_packet(input logic [31:0] header_out, input logic [31:0] data_out, input string what);
    int data_edge;
    data_edge = last_sample_edge + 1;
    while (edge_count <= data_edge) begin
      idle(1);
    end
    check(out_log_valid[data_edge - 1] === 1'b1 && out_log_data[data_edge - 1] === header_out,
          $sformatf("%s: header out %h, expected %h", what, out_log_data[data_edge - 1], header_out));
    check(out_log_valid[data_edge] === 1'b1 && out_log_data[data_edge] === data_out,
          $sformatf("%s: data out %h, expected %h", what, out_log_data[data_edge], data_out));
  endtask

  task automatic read_register(input logic [7:0] index, input logic [31:0] value, input string what);
    send_packet(1'b0, 8'd0, index, 32'hDEAD_BEEF);
    expect_last_packet(header(1'b0, 8'hFF, index), value, what);
  endtask

  task automatic settle();
    idle(3);
    @(negedge ring_clk);
  endtask

  // Reset the endpoint while words keep arriving
  task automatic reset_ring(input int cycles, input int valid_percent);
    for (int i = 0; i < cycles; i++) begin
      drive_reset($urandom_range(0, 99) < valid_percent, $urandom);
    end
  endtask

  // Time limit
  initial begin
    #200us;
    $display("ring: time limit reached at edge %0d", edge_count);
    $display("RING FAIL");
    $fatal(1);
  end

  // Tests
  initial begin
    logic [31:0] word;
    logic [7:0] hops;
    int word_edge;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    status_busy = 1'b0;
    status_done = 1'b0;
    status_error = 1'b0;
    status_link_up = 4'd0;
    reset_ring(4, 100);
    idle(2);

    $display("ring: reset defaults");
    check(start_level === 1'b0 && cfg_planes === 12'd0 && cfg_src_base === 40'd0 && cfg_dst_base === 40'd0,
          "configuration not zero after reset");
    check(cfg_omega_plus === 16'd0 && cfg_omega_minus === 16'd0 && cfg_halo_enable === 4'd0,
          "omega or halo enable not zero after reset");
    read_register(8'd0, ID_VALUE, "ID");
    for (int i = 1; i < 10; i++) begin
      read_register(i[7:0], 32'd0, $sformatf("default of register %0d", i));
    end

    $display("ring: writes of all ones");
    for (int i = 0; i < 10; i++) begin
      send_packet(1'b1, 8'd0, i[7:0], 32'hFFFF_FFFF);
      expect_last_packet(header(1'b1, 8'hFF, i[7:0]), 32'hFFFF_FFFF, "write passes its data on");
    end
    settle();
    check(start_level === 1'b1, "start not set");
    check(cfg_planes === 12'hFFF, "planes not all ones");
    check(cfg_src_base === 40'hFF_FFFF_FFC0, "source base not aligned all ones");
    check(cfg_dst_base === 40'hFF_FFFF_FFC0, "destination base not aligned all ones");
    check(cfg_omega_plus === 16'hFFFF && cfg_omega_minus === 16'hFFFF, "omega not all ones");
    check(cfg_halo_enable === 4'hF, "halo enable not all ones");
    read_register(8'd0, ID_VALUE, "ID is read-only");
    read_register(8'd1, 32'h0000_0001, "CONTROL");
    read_register(8'd2, 32'h0000_0000, "STATUS is read-only");
    read_register(8'd3, 32'h0000_0FFF, "PLANES");
    read_register(8'd4, 32'hFFFF_FFC0, "SRC_LO");
    read_register(8'd5, 32'h0000_00FF, "SRC_HI");
    read_register(8'd6, 32'hFFFF_FFC0, "DST_LO");
    read_register(8'd7, 32'h0000_00FF, "DST_HI");
    read_register(8'd8, 32'hFFFF_FFFF, "OMEGA");
    read_register(8'd9, 32'h0000_000F, "HALO_ENABLE");

    $display("ring: field patterns");
    send_packet(1'b1, 8'd0, 8'd1, 32'hFFFF_FFFE);
    send_packet(1'b1, 8'd0, 8'd3, 32'h0001_2345);
    send_packet(1'b1, 8'd0, 8'd4, 32'h89AB_CDEF);
    send_packet(1'b1, 8'd0, 8'd5, 32'h1234_567A);
    send_packet(1'b1, 8'd0, 8'd6, 32'h1357_9BDF);
    send_packet(1'b1, 8'd0, 8'd7, 32'h2468_ACE1);
    send_packet(1'b1, 8'd0, 8'd8, 32'h3333_4CCD);
    send_packet(1'b1, 8'd0, 8'd9, 32'hFFFF_FFF5);
    settle();
    check(start_level === 1'b0, "start not cleared");
    check(cfg_planes === 12'h345, "planes pattern");
    check(cfg_src_base === 40'h7A_89AB_CDC0, "source base pattern");
    check(cfg_dst_base === 40'hE1_1357_9BC0, "destination base pattern");
    check(cfg_omega_plus === 16'h4CCD && cfg_omega_minus === 16'h3333, "omega pattern");
    check(cfg_halo_enable === 4'h5, "halo enable pattern");
    read_register(8'd4, 32'h89AB_CDC0, "SRC_LO pattern");
    read_register(8'd8, 32'h3333_4CCD, "OMEGA pattern");

    $display("ring: read-only and unused indices");
    send_packet(1'b1, 8'd0, 8'd0, 32'h0000_0000);
    send_packet(1'b1, 8'd0, 8'd2, 32'hFFFF_FFFF);
    send_packet(1'b1, 8'd0, 8'd10, 32'hFFFF_FFFF);
    send_packet(1'b1, 8'd0, 8'h13, 32'h0000_0111);
    send_packet(1'b1, 8'd0, 8'h81, 32'hFFFF_FFFF);
    send_packet(1'b1, 8'd0, 8'hFF, 32'hFFFF_FFFF);
    settle();
    check(start_level === 1'b0 && cfg_planes === 12'h345, "write to an unused index changed a register");
    read_register(8'd0, ID_VALUE, "ID after write");
    read_register(8'd2, 32'd0, "STATUS after write");
    read_register(8'd10, 32'd0, "index 10");
    read_register(8'h13, 32'd0, "index 0x13");
    read_register(8'h83, 32'd0, "index 0x83");
    read_register(8'hFF, 32'd0, "index 0xFF");

    $display("ring: packets for other tiles");
    send_packet(1'b1, 8'd1, 8'd3, 32'h0000_0ABC);
    expect_last_packet(header(1'b1, 8'd0, 8'd3), 32'h0000_0ABC, "write for the next tile");
    send_packet(1'b1, 8'd7, 8'd1, 32'h0000_0001);
    expect_last_packet(header(1'b1, 8'd6, 8'd1), 32'h0000_0001, "write seven tiles on");
    send_packet(1'b0, 8'd2, 8'd0, 32'h1234_5678);
    expect_last_packet(header(1'b0, 8'd1, 8'd0), 32'h1234_5678, "read for another tile");
    send_packet(1'b0, 8'hFF, 8'd8, 32'h0BAD_F00D);
    expect_last_packet(header(1'b0, 8'hFE, 8'd8), 32'h0BAD_F00D, "read that went round");
    drive(1'b1, 32'h7F5A_3CC3);
    drive(1'b1, 32'h0000_0001);
    expect_last_packet(32'h7F59_3CC3, 32'h0000_0001, "other header bits pass unchanged");
    settle();
    check(start_level === 1'b0 && cfg_planes === 12'h345, "packet for another tile changed a register");

    $display("ring: back-to-back packets");
    send_packet(1'b1, 8'd0, 8'd1, 32'h0000_0001);
    send_packet(1'b0, 8'd0, 8'd1, 32'h0000_0000);
    expect_last_packet(header(1'b0, 8'hFF, 8'd1), 32'h0000_0001, "read right after a write");
    send_packet(1'b1, 8'd0, 8'd3, 32'h0000_0123);
    send_packet(1'b0, 8'd3, 8'd3, 32'h5555_AAAA);
    expect_last_packet(header(1'b0, 8'd2, 8'd3), 32'h5555_AAAA, "read for another tile between packets");
    send_packet(1'b0, 8'd0, 8'd3, 32'h0000_0000);
    expect_last_packet(header(1'b0, 8'hFF, 8'd3), 32'h0000_0123, "read of the new plane count");
    for (int i = 0; i < 24; i++) begin
      send_packet(i[0], i[2:1] == 2'd0 ? 8'd0 : 8'd1, 8'd8, {i[15:0], ~i[15:0]});
    end
    settle();

    $display("ring: status bits");
    status_busy = 1'b1;
    idle(STATUS_LAG);
    read_register(8'd2, 32'h0000_0001, "STATUS busy");
    status_busy = 1'b0;
    status_done = 1'b1;
    idle(STATUS_LAG);
    read_register(8'd2, 32'h0000_0002, "STATUS done");
    status_done = 1'b0;
    status_error = 1'b1;
    idle(STATUS_LAG);
    read_register(8'd2, 32'h0000_0004, "STATUS error");
    status_error = 1'b0;
    status_link_up = 4'b1010;
    idle(STATUS_LAG);
    read_register(8'd2, 32'h0000_00A0, "STATUS link up");
    status_link_up = 4'b0101;
    status_busy = 1'b1;
    idle(STATUS_LAG - 2);
    read_register(8'd2, 32'h0000_0051, "STATUS seven cycles after a change");

    // Change busy, done and error together and read in every other cycle
    // Each read must return the old word or the new one, never a mix.
    for (int i = 0; i < 40; i++) begin
      if (i == 5) begin
        {status_error, status_done, status_busy} = 3'b110;
      end
      send_packet(1'b0, 8'd0, 8'd2, 32'h0);
    end
    status_link_up = 4'b0000;
    {status_error, status_done, status_busy} = 3'b000;
    settle();

    $display("ring: header without data");
    send_packet(1'b1, 8'd0, 8'd3, 32'h0000_0777);
    drive(1'b1, header(1'b1, 8'd0, 8'd3));
    idle(1);
    drive(1'b1, 32'h0000_0009);
    word_edge = last_sample_edge;
    idle(1);
    settle();
    check(cfg_planes === 12'h777, "broken packet changed PLANES");
    check(out_log_valid[word_edge + 1] === 1'b1 && out_log_data[word_edge + 1] === 32'h00FF_0009,
          "word after an idle cycle is not passed on as a header");
    drive(1'b1, header(1'b0, 8'd0, 8'd3));
    idle(1);
    drive(1'b1, header(1'b1, 8'd0, 8'd9));
    drive(1'b1, 32'h0000_0003);
    settle();
    check(cfg_halo_enable === 4'h3, "word after an idle cycle does not start a packet");
    read_register(8'd3, 32'h0000_0777, "PLANES after broken packets");

    $display("ring: reset in the middle of a packet");
    send_packet(1'b1, 8'd0, 8'd1, 32'h0000_0001);
    drive(1'b1, header(1'b1, 8'd0, 8'd3));
    reset_ring(4, 100);
    drive(1'b1, 32'h0000_0ABC);
    idle(1);
    settle();
    check(start_level === 1'b0 && cfg_planes === 12'd0 && cfg_halo_enable === 4'd0 && cfg_omega_plus === 16'd0,
          "ring reset did not restore the defaults");
    read_register(8'd1, 32'd0, "CONTROL after ring reset");
    read_register(8'd3, 32'd0, "PLANES after ring reset");
    send_packet(1'b1, 8'd0, 8'd1, 32'h0000_0001);
    drive(1'b1, header(1'b1, 8'd0, 8'd9));
    drive(1'b1, 32'h0000_000C);
    reset_ring(1, 0);
    send_packet(1'b1, 8'd0, 8'd9, 32'h0000_0006);
    settle();
    check(start_level === 1'b0 && cfg_halo_enable === 4'h6, "packet right after a one-cycle reset");

    $display("ring: packet cut by the end of a reset");
    idle(1);
    drive_reset(1'b1, header(1'b0, 8'd0, 8'd1));
    drive(1'b1, header(1'b1, 8'd0, 8'd1));
    word_edge = last_sample_edge;
    drive(1'b1, 32'h0000_0001);
    idle(1);
    settle();
    check(start_level === 1'b0, "data word of a packet cut by the reset taken as a header");
    check(out_log_valid[word_edge + 1] === 1'b0, "data word of a packet cut by the reset passed on");
    check(out_log_valid[word_edge + 2] === 1'b1 && out_log_data[word_edge + 2] === 32'h00FF_0001,
          "word after the cut packet not passed on as a header");

    $display("ring: random traffic");
    for (int i = 0; i < 3000; i++) begin
      if ($urandom_range(0, 99) < 2) begin
        reset_ring($urandom_range(1, 4), 85);
      end else if ($urandom_range(0, 99) < 10) begin
        {status_link_up, status_error, status_done, status_busy} = 7'($urandom);
      end
      if ($urandom_range(0, 99) < 15) begin
        drive(1'b0, $urandom);
      end else begin
        hops = $urandom_range(0, 3) == 0 ? 8'($urandom_range(0, 255)) : 8'($urandom_range(0, 1));
        word = {1'($urandom), 7'($urandom), hops, 8'($urandom), 8'($urandom_range(0, 12))};
        drive(1'b1, word);
      end
    end
    settle();

    $display("ring: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("RING PASS");
      $finish;
    end else begin
      $display("RING FAIL");
      $fatal(1);
    end
  end

endmodule
