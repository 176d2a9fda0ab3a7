// Tile reset bench with unknown start
`timescale 1ns/1ps
module lbm_reset_x_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 300;

  // Clocks, resets and test
  logic          clk;
  logic          ring_clk;
  logic          rst_n;
  logic          ring_rst_n;
  logic [55:0]   scan_out;

  // AXI4 master
  logic [39:0]   axi_araddr;
  logic          axi_arvalid;
  logic          axi_rready;
  logic [39:0]   axi_awaddr;
  logic          axi_awvalid;
  logic [511:0]  axi_wdata;
  logic [63:0]   axi_wstrb;
  logic          axi_wvalid;
  logic          axi_bready;

  // Halo links
  logic          halo_n_tx_valid;
  logic [63:0]   halo_n_tx_data;
  logic [1:0]    halo_n_rx_credit;
  logic          halo_n_rx_ready;
  logic          halo_e_tx_valid;
  logic [63:0]   halo_e_tx_data;
  logic [1:0]    halo_e_rx_credit;
  logic          halo_e_rx_ready;
  logic          halo_s_tx_valid;
  logic [63:0]   halo_s_tx_data;
  logic [1:0]    halo_s_rx_credit;
  logic          halo_s_rx_ready;
  logic          halo_w_tx_valid;
  logic [63:0]   halo_w_tx_data;
  logic [1:0]    halo_w_rx_credit;
  logic          halo_w_rx_ready;

  // Register ring
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;

  // Quarter outputs inside the tile, bit k from u_quarter<k>
  logic [3:0]    quarter_in_ready;
  logic [3:0]    quarter_out_valid;
  logic [3:0]    quarter_xb_out_valid;
  logic [3:0]    quarter_ctl_ready;
  logic [3:0]    quarter_ctl_idle;

  integer        handle;
  string         path;

  // Run the core clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Offset the ring clock from the core edges, as an unrelated clock would be
  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // Tile with every data input left unknown
  lbm_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_clk0        (1'b0),
    .scan_clk1        (1'b0),
    .scan_clk2        (1'b0),
    .scan_clk3        (1'b0),
    .test_mode        (1'b0),
    .scan_en          (4'b0000),
    .scan_in          ({56{1'bx}}),
    .scan_out         (scan_out),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (1'b0),
    .axi_rdata        ({512{1'bx}}),
    .axi_rresp        (2'bxx),
    .axi_rvalid       (1'b0),
    .axi_rready       (axi_rready),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (1'b0),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (1'b0),
    .axi_bresp        (2'bxx),
    .axi_bvalid       (1'b0),
    .axi_bready       (axi_bready),
    .halo_n_tx_valid  (halo_n_tx_valid),
    .halo_n_tx_data   (halo_n_tx_data),
    .halo_n_tx_credit (2'b00),
    .halo_n_tx_ready  (1'b0),
    .halo_n_rx_valid  (1'b0),
    .halo_n_rx_data   ({64{1'bx}}),
    .halo_n_rx_credit (halo_n_rx_credit),
    .halo_n_rx_ready  (halo_n_rx_ready),
    .halo_e_tx_valid  (halo_e_tx_valid),
    .halo_e_tx_data   (halo_e_tx_data),
    .halo_e_tx_credit (2'b00),
    .halo_e_tx_ready  (1'b0),
    .halo_e_rx_valid  (1'b0),
    .halo_e_rx_data   ({64{1'bx}}),
    .halo_e_rx_credit (halo_e_rx_credit),
    .halo_e_rx_ready  (halo_e_rx_ready),
    .halo_s_tx_valid  (halo_s_tx_valid),
    .halo_s_tx_data   (halo_s_tx_data),
    .halo_s_tx_credit (2'b00),
    .halo_s_tx_ready  (1'b0),
    .halo_s_rx_valid  (1'b0),
    .halo_s_rx_data   ({64{1'bx}}),
    .halo_s_rx_credit (halo_s_rx_credit),
    .halo_s_rx_ready  (halo_s_rx_ready),
    .halo_w_tx_valid  (halo_w_tx_valid),
    .halo_w_tx_data   (halo_w_tx_data),
    .halo_w_tx_credit (2'b00),
    .halo_w_tx_ready  (1'b0),
    .halo_w_rx_valid  (1'b0),
    .halo_w_rx_data   ({64{1'bx}}),
    .halo_w_rx_credit (halo_w_rx_credit),
    .halo_w_rx_ready  (halo_w_rx_ready),
    .ring_in_valid    (1'b0),
    .ring_in_data     ({32{1'bx}}),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  // Bind the quarter outputs
  // scripts/reset_x_sim.py writes the names of the simulated form here. The
  // flat netlist keeps each port as an escaped identifier.
  `include "lbm_reset_x_probes.svh"

  // Hold the core reset for its minimum length
  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    $display("reset x: core reset released at %0.2f ns", $realtime);
  end

  // Hold the ring reset for its minimum length
  initial begin
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b1;
    $display("reset x: ring reset released at %0.2f ns", $realtime);
  end

  // Record every output and the quarter outputs at each falling core edge
  initial begin
    if (!$value$plusargs("samples=%s", path)) begin
      path = "reset_x_samples.txt";
    end
    handle = $fopen(path, "w");
    $fwrite(handle, "time rst_n ring_rst_n axi_arvalid axi_rready axi_awvalid axi_wvalid axi_bready",
            " halo_n_tx_valid halo_n_rx_credit halo_n_rx_ready halo_e_tx_valid halo_e_rx_credit halo_e_rx_ready",
            " halo_s_tx_valid halo_s_rx_credit halo_s_rx_ready halo_w_tx_valid halo_w_rx_credit halo_w_rx_ready",
            " ring_out_valid scan_out axi_araddr axi_awaddr axi_wdata axi_wstrb",
            " halo_n_tx_data halo_e_tx_data halo_s_tx_data halo_w_tx_data ring_out_data");
    for (int k = 0; k < 4; k++) begin
      $fwrite(handle, " u_quarter%0d.in_ready u_quarter%0d.out_valid u_quarter%0d.xb_out_valid", k, k, k);
      $fwrite(handle, " u_quarter%0d.ctl_ready u_quarter%0d.ctl_idle", k, k);
    end
    $fwrite(handle, "\n");
    forever begin
      @(negedge clk);
      $fwrite(handle, "%0.2f %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b",
              $realtime, rst_n, ring_rst_n, axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready,
              halo_n_tx_valid, halo_n_rx_credit, halo_n_rx_ready, halo_e_tx_valid, halo_e_rx_credit, halo_e_rx_ready,
              halo_s_tx_valid, halo_s_rx_credit, halo_s_rx_ready, halo_w_tx_valid, halo_w_rx_credit, halo_w_rx_ready,
              ring_out_valid, scan_out, axi_araddr, axi_awaddr, axi_wdata, axi_wstrb,
              halo_n_tx_data, halo_e_tx_data, halo_s_tx_data, halo_w_tx_data, ring_out_data);
      for (int k = 0; k < 4; k++) begin
        $fwrite(handle, " %b %b %b %b %b", quarter_in_ready[k], quarter_out_valid[k], quarter_xb_out_valid[k],
                quarter_ctl_ready[k], quarter_ctl_idle[k]);
      end
      $fwrite(handle, "\n");
    end
  end

  // Watch the outputs after both resets
  initial begin
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    repeat (WATCH_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.1;
    $fclose(handle);
    $display("reset x: %0d core cycles watched after both resets, samples in %s", WATCH_CYCLES, path);
    $finish;
  end

endmodule
