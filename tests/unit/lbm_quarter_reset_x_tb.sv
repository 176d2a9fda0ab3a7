// Quarter reset bench with unknown start
`timescale 1ns/1ps
module lbm_quarter_reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 300;

  logic          clk;
  logic          rst_n;
  logic [11:0]   scan_out;
  logic          in_ready;
  logic          out_valid;
  logic [511:0]  out_data;
  logic          out_half;
  logic          xb_out_valid;
  logic [127:0]  xb_out_data;
  logic          ctl_ready;
  logic          ctl_idle;

  integer        handle;
  string         path;

  // Run the clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Quarter with every data input left unknown
  lbm_quarter dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (12'h000),
    .scan_out        (scan_out),
    .in_valid        (1'b0),
    .in_ready        (in_ready),
    .in_data         ({512{1'bx}}),
    .out_valid       (out_valid),
    .out_ready       (1'b0),
    .out_data        (out_data),
    .out_half        (out_half),
    .xb_out_valid    (xb_out_valid),
    .xb_out_data     (xb_out_data),
    .xb_in_valid     (2'b00),
    .xb_in_data      ({128{1'bx}}),
    .cfg_position    (2'b00),
    .cfg_omega_plus  (16'h0000),
    .cfg_omega_minus (16'h0000),
    .ctl_start       (1'b0),
    .ctl_go          (1'b0),
    .ctl_in_real     (1'b0),
    .ctl_out_real    (1'b0),
    .ctl_ready       (ctl_ready),
    .ctl_idle        (ctl_idle)
  );

  // Hold the reset for the tile's minimum length
  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    $display("reset x: quarter reset released at %0.2f ns", $realtime);
  end

  // Record every output at each falling edge
  initial begin
    if (!$value$plusargs("samples=%s", path)) begin
      path = "reset_x_samples.txt";
    end
    handle = $fopen(path, "w");
    $fdisplay(handle, "time rst_n in_ready out_valid xb_out_valid ctl_ready ctl_idle scan_out out_half out_data xb_out_data");
    forever begin
      @(negedge clk);
      $fdisplay(handle, "%0.2f %b %b %b %b %b %b %b %b %b %b", $realtime, rst_n, in_ready, out_valid, xb_out_valid,
                ctl_ready, ctl_idle, scan_out, out_half, out_data, xb_out_data);
    end
  end

  // Watch the outputs after the reset
  initial begin
    wait (rst_n === 1'b1);
    repeat (WATCH_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.1;
    $fclose(handle);
    $display("reset x: %0d cycles watched after the reset, samples in %s", WATCH_CYCLES, path);
    $finish;
  end

endmodule
