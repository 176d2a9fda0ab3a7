// D3Q19 lattice-Boltzmann tile
module lbm_tile (
  // clocks, resets and test
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_clk0,
  input  logic          scan_clk1,
  input  logic          scan_clk2,
  input  logic          scan_clk3,
  input  logic          test_mode,
  input  logic [3:0]    scan_en,
  input  logic [55:0]   scan_in,
  output logic [55:0]   scan_out,
  // AXI4 master
  output logic [39:0]   axi_araddr,
  output logic          axi_arvalid,
  input  logic          axi_arready,
  input  logic [511:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  output logic [39:0]   axi_awaddr,
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [511:0]  axi_wdata,
  output logic [63:0]   axi_wstrb,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  input  logic [1:0]    axi_bresp,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  // halo links
  output logic          halo_n_tx_valid,
  output logic [63:0]   halo_n_tx_data,
  input  logic [1:0]    halo_n_tx_credit,
  input  logic          halo_n_tx_ready,
  input  logic          halo_n_rx_valid,
  input  logic [63:0]   halo_n_rx_data,
  output logic [1:0]    halo_n_rx_credit,
  output logic          halo_n_rx_ready,
  output logic          halo_e_tx_valid,
  output logic [63:0]   halo_e_tx_data,
  input  logic [1:0]    halo_e_tx_credit,
  input  logic          halo_e_tx_ready,
  input  logic          halo_e_rx_valid,
  input  logic [63:0]   halo_e_rx_data,
  output logic [1:0]    halo_e_rx_credit,
  output logic          halo_e_rx_ready,
  output logic          halo_s_tx_valid,
  output logic [63:0]   halo_s_tx_data,
  input  logic [1:0]    halo_s_tx_credit,
  input  logic          halo_s_tx_ready,
  input  logic          halo_s_rx_valid,
  input  logic [63:0]   halo_s_rx_data,
  output logic [1:0]    halo_s_rx_credit,
  output logic          halo_s_rx_ready,
  output logic          halo_w_tx_valid,
  output logic [63:0]   halo_w_tx_data,
  input  logic [1:0]    halo_w_tx_credit,
  input  logic          halo_w_tx_ready,
  input  logic          halo_w_rx_valid,
  input  logic [63:0]   halo_w_rx_data,
  output logic [1:0]    halo_w_rx_credit,
  output logic          halo_w_rx_ready,
  // register ring
  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data
);

  localparam int TOP_CHAINS = 8;
  localparam int QUARTER_CHAINS = 12;

  // clocks and resets
  logic          core_clk;
  logic          ring_clock;
  logic [3:0]    quarter_clk;
  logic          crossbar_clk;
  logic          core_rst_n;
  logic          ring_rst_sync_n;
  logic [3:0]    quarter_clock_enable;
  logic          crossbar_clock_enable;
  logic [55:0]   chain_out;

  // Leave some bits unread
  // Scan insertion connects the top chain inputs, the ring holds the bases'
  // byte offset bits at zero, and the crossbar counts its own frame cycles.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [55:0]   scan_in_gated;
  logic [3:0]    xb_out_valid;
  logic [39:0]   ring_src_base;
  logic [39:0]   ring_dst_base;
  /* verilator lint_on UNUSEDSIGNAL */

  // ring registers
  logic          start_level;
  logic [11:0]   ring_planes;
  logic [15:0]   ring_omega_plus;
  logic [15:0]   ring_omega_minus;
  logic [3:0]    ring_halo_enable;
  logic          status_busy;
  logic          status_done;
  logic          status_error;

  // sweep
  logic [11:0]   cfg_planes;
  logic [15:0]   cfg_omega_plus;
  logic [15:0]   cfg_omega_minus;
  logic [3:0]    cfg_halo_enable;
  logic          capture;
  logic          ctl_start;
  logic          ctl_go;
  logic          ctl_launch;
  logic [3:0]    ctl_in_real;
  logic [3:0]    ctl_out_real;
  logic [3:0]    ctl_ready;
  logic [3:0]    ctl_idle;
  logic          sweep_active;
  logic          halo_sweep_active;
  logic          sweep_abort;
  logic          writes_done;
  logic          transfers_idle;
  logic          response_error;

  // halo unit
  logic [18:0]   frame_next;
  logic          halo_ready;
  logic [511:0]  halo_xb_data;
  logic [3:0]    link_up;
  logic [3:0]    link_up_held;
  logic          link_error;
  logic          transmit_idle;
  logic          abort_drop;

  // quarter data
  logic [3:0]    in_valid;
  logic [3:0]    in_ready;
  logic [511:0]  in_data;
  logic [3:0]    out_valid;
  logic [3:0]    out_ready;
  logic [2047:0] out_data;
  logic [3:0]    out_half;
  logic          beat_valid;
  logic          beat_ready;
  logic [511:0]  beat_data;
  logic [1:0]    beat_quarter;
  logic [15:0]   beat_row;
  logic [3:0]    beat_index;
  logic          beat_leave;
  logic [1:0]    beat_next_quarter;
  logic [3:0]    beat_next_row;
  logic [3:0]    beat_next_index;
  logic [511:0]  xb_out_data;
  logic [7:0]    xb_in_valid;
  logic [511:0]  xb_in_data;

  // Clocks, resets and scan gating
  lbm_clock_reset u_clock_reset (
    .clk                   (clk),
    .ring_clk              (ring_clk),
    .scan_clk0             (scan_clk0),
    .scan_clk1             (scan_clk1),
    .scan_clk2             (scan_clk2),
    .scan_clk3             (scan_clk3),
    .test_mode             (test_mode),
    .rst_n                 (rst_n),
    .ring_rst_n            (ring_rst_n),
    .quarter_clock_enable  (quarter_clock_enable),
    .crossbar_clock_enable (crossbar_clock_enable),
    .core_clk              (core_clk),
    .ring_clk_out          (ring_clock),
    .quarter_clk           (quarter_clk),
    .crossbar_clk          (crossbar_clk),
    .core_rst_n            (core_rst_n),
    .ring_rst_n_sync       (ring_rst_sync_n),
    .scan_in               (scan_in),
    .scan_in_gated         (scan_in_gated),
    .chain_out             (chain_out),
    .scan_out              (scan_out)
  );

  // Tie the top chains until scan insertion
  assign chain_out[TOP_CHAINS-1:0] = '0;

  // Register ring
  lbm_register_ring u_ring (
    .clk             (core_clk),
    .ring_clk        (ring_clock),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .start_level     (start_level),
    .cfg_planes      (ring_planes),
    .cfg_src_base    (ring_src_base),
    .cfg_dst_base    (ring_dst_base),
    .cfg_omega_plus  (ring_omega_plus),
    .cfg_omega_minus (ring_omega_minus),
    .cfg_halo_enable (ring_halo_enable),
    .status_busy     (status_busy),
    .status_done     (status_done),
    .status_error    (status_error),
    .status_link_up  (link_up_held)
  );

  // Sweep controller
  lbm_sweep_controller u_sweep (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .start_level           (start_level),
    .ring_planes           (ring_planes),
    .ring_omega_plus       (ring_omega_plus),
    .ring_omega_minus      (ring_omega_minus),
    .ring_halo_enable      (ring_halo_enable),
    .status_busy           (status_busy),
    .status_done           (status_done),
    .status_error          (status_error),
    .cfg_planes            (cfg_planes),
    .cfg_omega_plus        (cfg_omega_plus),
    .cfg_omega_minus       (cfg_omega_minus),
    .cfg_halo_enable       (cfg_halo_enable),
    .capture               (capture),
    .ctl_start             (ctl_start),
    .ctl_go                (ctl_go),
    .ctl_launch            (ctl_launch),
    .ctl_in_real           (ctl_in_real),
    .ctl_out_real          (ctl_out_real),
    .ctl_ready             (ctl_ready),
    .ctl_idle              (ctl_idle),
    .frame_next            (frame_next),
    .halo_ready            (halo_ready),
    .transmit_idle         (transmit_idle),
    .link_error            (link_error),
    .abort_drop            (abort_drop),
    .halo_sweep_active     (halo_sweep_active),
    .sweep_active          (sweep_active),
    .sweep_abort           (sweep_abort),
    .writes_done           (writes_done),
    .transfers_idle        (transfers_idle),
    .response_error        (response_error),
    .quarter_clock_enable  (quarter_clock_enable),
    .crossbar_clock_enable (crossbar_clock_enable)
  );

  // Stream unit
  lbm_stream_unit u_stream (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .sweep_start       (ctl_start),
    .sweep_active      (sweep_active),
    .sweep_abort       (sweep_abort),
    .cfg_planes        (cfg_planes),
    .base_load         (capture),
    .src_base          (ring_src_base[39:6]),
    .dst_base          (ring_dst_base[39:6]),
    .writes_done       (writes_done),
    .transfers_idle    (transfers_idle),
    .response_error    (response_error),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_awaddr        (axi_awaddr),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_half          (out_half),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_quarter      (beat_quarter),
    .beat_row          (beat_row),
    .beat_index        (beat_index),
    .beat_leave        (beat_leave),
    .beat_next_quarter (beat_next_quarter),
    .beat_next_row     (beat_next_row),
    .beat_next_index   (beat_next_index)
  );

  // Stage the north link at its pins
  // The north pins are a quarter's height away from the halo unit in the
  // strip, so the link is registered once more on the way.
  logic        north_tx_valid;
  logic [63:0] north_tx_data;
  logic [1:0]  north_tx_credit;
  logic        north_tx_ready;
  logic        north_rx_valid;
  logic [63:0] north_rx_data;
  logic [1:0]  north_rx_credit;
  logic        north_rx_ready;

  lbm_halo_pin_stage u_north_stage (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .unit_tx_valid  (north_tx_valid),
    .unit_tx_data   (north_tx_data),
    .unit_tx_credit (north_tx_credit),
    .unit_tx_ready  (north_tx_ready),
    .unit_rx_valid  (north_rx_valid),
    .unit_rx_data   (north_rx_data),
    .unit_rx_credit (north_rx_credit),
    .unit_rx_ready  (north_rx_ready),
    .pin_tx_valid   (halo_n_tx_valid),
    .pin_tx_data    (halo_n_tx_data),
    .pin_tx_credit  (halo_n_tx_credit),
    .pin_tx_ready   (halo_n_tx_ready),
    .pin_rx_valid   (halo_n_rx_valid),
    .pin_rx_data    (halo_n_rx_data),
    .pin_rx_credit  (halo_n_rx_credit),
    .pin_rx_ready   (halo_n_rx_ready)
  );

  // Halo unit
  lbm_halo_unit u_halo (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .halo_n_tx_valid   (north_tx_valid),
    .halo_n_tx_data    (north_tx_data),
    .halo_n_tx_credit  (north_tx_credit),
    .halo_n_tx_ready   (north_tx_ready),
    .halo_n_rx_valid   (north_rx_valid),
    .halo_n_rx_data    (north_rx_data),
    .halo_n_rx_credit  (north_rx_credit),
    .halo_n_rx_ready   (north_rx_ready),
    .halo_e_tx_valid   (halo_e_tx_valid),
    .halo_e_tx_data    (halo_e_tx_data),
    .halo_e_tx_credit  (halo_e_tx_credit),
    .halo_e_tx_ready   (halo_e_tx_ready),
    .halo_e_rx_valid   (halo_e_rx_valid),
    .halo_e_rx_data    (halo_e_rx_data),
    .halo_e_rx_credit  (halo_e_rx_credit),
    .halo_e_rx_ready   (halo_e_rx_ready),
    .halo_s_tx_valid   (halo_s_tx_valid),
    .halo_s_tx_data    (halo_s_tx_data),
    .halo_s_tx_credit  (halo_s_tx_credit),
    .halo_s_tx_ready   (halo_s_tx_ready),
    .halo_s_rx_valid   (halo_s_rx_valid),
    .halo_s_rx_data    (halo_s_rx_data),
    .halo_s_rx_credit  (halo_s_rx_credit),
    .halo_s_rx_ready   (halo_s_rx_ready),
    .halo_w_tx_valid   (halo_w_tx_valid),
    .halo_w_tx_data    (halo_w_tx_data),
    .halo_w_tx_credit  (halo_w_tx_credit),
    .halo_w_tx_ready   (halo_w_tx_ready),
    .halo_w_rx_valid   (halo_w_rx_valid),
    .halo_w_rx_data    (halo_w_rx_data),
    .halo_w_rx_credit  (halo_w_rx_credit),
    .halo_w_rx_ready   (halo_w_rx_ready),
    .sweep_start       (ctl_start),
    .sweep_active      (halo_sweep_active),
    .cfg_planes        (cfg_planes),
    .cfg_halo_enable   (cfg_halo_enable),
    .go                (ctl_go),
    .frame_next        (frame_next),
    .halo_ready        (halo_ready),
    .halo_xb_data      (halo_xb_data),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_quarter      (beat_quarter),
    .beat_row          (beat_row),
    .beat_index        (beat_index),
    .beat_leave        (beat_leave),
    .beat_next_quarter (beat_next_quarter),
    .beat_next_row     (beat_next_row),
    .beat_next_index   (beat_next_index),
    .link_up           (link_up),
    .link_up_held      (link_up_held),
    .link_error        (link_error),
    .transmit_idle     (transmit_idle),
    .abort_drop        (abort_drop)
  );

  // Bank crossbar
  lbm_crossbar u_crossbar (
    .clk                 (crossbar_clk),
    .rst_n               (core_rst_n),
    .start               (ctl_start),
    .go                  (ctl_go),
    .quarter_xb_out      (xb_out_data),
    .halo_xb_data        (halo_xb_data),
    .quarter_xb_in       (xb_in_data),
    .quarter_xb_in_valid (xb_in_valid)
  );

  // Quarters
  lbm_quarter u_quarter0 (
    .clk             (quarter_clk[0]),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en[0]),
    .scan_in         (scan_in_gated[TOP_CHAINS + QUARTER_CHAINS * 0 +: QUARTER_CHAINS]),
    .scan_out        (chain_out[TOP_CHAINS + QUARTER_CHAINS * 0 +: QUARTER_CHAINS]),
    .in_valid        (in_valid[0]),
    .in_ready        (in_ready[0]),
    .in_data         (in_data),
    .out_valid       (out_valid[0]),
    .out_ready       (out_ready[0]),
    .out_data        (out_data[512 * 0 +: 512]),
    .out_half        (out_half[0]),
    .xb_out_valid    (xb_out_valid[0]),
    .xb_out_data     (xb_out_data[128 * 0 +: 128]),
    .xb_in_valid     (xb_in_valid[2 * 0 +: 2]),
    .xb_in_data      (xb_in_data[128 * 0 +: 128]),
    .cfg_position    (2'd0),
    .cfg_omega_plus  (cfg_omega_plus),
    .cfg_omega_minus (cfg_omega_minus),
    .ctl_start       (ctl_start),
    .ctl_go          (ctl_launch),
    .ctl_in_real     (ctl_in_real[0]),
    .ctl_out_real    (ctl_out_real[0]),
    .ctl_ready       (ctl_ready[0]),
    .ctl_idle        (ctl_idle[0])
  );

  lbm_quarter u_quarter1 (
    .clk             (quarter_clk[1]),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en[1]),
    .scan_in         (scan_in_gated[TOP_CHAINS + QUARTER_CHAINS * 1 +: QUARTER_CHAINS]),
    .scan_out        (chain_out[TOP_CHAINS + QUARTER_CHAINS * 1 +: QUARTER_CHAINS]),
    .in_valid        (in_valid[1]),
    .in_ready        (in_ready[1]),
    .in_data         (in_data),
    .out_valid       (out_valid[1]),
    .out_ready       (out_ready[1]),
    .out_data        (out_data[512 * 1 +: 512]),
    .out_half        (out_half[1]),
    .xb_out_valid    (xb_out_valid[1]),
    .xb_out_data     (xb_out_data[128 * 1 +: 128]),
    .xb_in_valid     (xb_in_valid[2 * 1 +: 2]),
    .xb_in_data      (xb_in_data[128 * 1 +: 128]),
    .cfg_position    (2'd1),
    .cfg_omega_plus  (cfg_omega_plus),
    .cfg_omega_minus (cfg_omega_minus),
    .ctl_start       (ctl_start),
    .ctl_go          (ctl_launch),
    .ctl_in_real     (ctl_in_real[1]),
    .ctl_out_real    (ctl_out_real[1]),
    .ctl_ready       (ctl_ready[1]),
    .ctl_idle        (ctl_idle[1])
  );

  lbm_quarter u_quarter2 (
    .clk             (quarter_clk[2]),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en[2]),
    .scan_in         (scan_in_gated[TOP_CHAINS + QUARTER_CHAINS * 2 +: QUARTER_CHAINS]),
    .scan_out        (chain_out[TOP_CHAINS + QUARTER_CHAINS * 2 +: QUARTER_CHAINS]),
    .in_valid        (in_valid[2]),
    .in_ready        (in_ready[2]),
    .in_data         (in_data),
    .out_valid       (out_valid[2]),
    .out_ready       (out_ready[2]),
    .out_data        (out_data[512 * 2 +: 512]),
    .out_half        (out_half[2]),
    .xb_out_valid    (xb_out_valid[2]),
    .xb_out_data     (xb_out_data[128 * 2 +: 128]),
    .xb_in_valid     (xb_in_valid[2 * 2 +: 2]),
    .xb_in_data      (xb_in_data[128 * 2 +: 128]),
    .cfg_position    (2'd2),
    .cfg_omega_plus  (cfg_omega_plus),
    .cfg_omega_minus (cfg_omega_minus),
    .ctl_start       (ctl_start),
    .ctl_go          (ctl_launch),
    .ctl_in_real     (ctl_in_real[2]),
    .ctl_out_real    (ctl_out_real[2]),
    .ctl_ready       (ctl_ready[2]),
    .ctl_idle        (ctl_idle[2])
  );

  lbm_quarter u_quarter3 (
    .clk             (quarter_clk[3]),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en[3]),
    .scan_in         (scan_in_gated[TOP_CHAINS + QUARTER_CHAINS * 3 +: QUARTER_CHAINS]),
    .scan_out        (chain_out[TOP_CHAINS + QUARTER_CHAINS * 3 +: QUARTER_CHAINS]),
    .in_valid        (in_valid[3]),
    .in_ready        (in_ready[3]),
    .in_data         (in_data),
    .out_valid       (out_valid[3]),
    .out_ready       (out_ready[3]),
    .out_data        (out_data[512 * 3 +: 512]),
    .out_half        (out_half[3]),
    .xb_out_valid    (xb_out_valid[3]),
    .xb_out_data     (xb_out_data[128 * 3 +: 128]),
    .xb_in_valid     (xb_in_valid[2 * 3 +: 2]),
    .xb_in_data      (xb_in_data[128 * 3 +: 128]),
    .cfg_position    (2'd3),
    .cfg_omega_plus  (cfg_omega_plus),
    .cfg_omega_minus (cfg_omega_minus),
    .ctl_start       (ctl_start),
    .ctl_go          (ctl_launch),
    .ctl_in_real     (ctl_in_real[3]),
    .ctl_out_real    (ctl_out_real[3]),
    .ctl_ready       (ctl_ready[3]),
    .ctl_idle        (ctl_idle[3])
  );
endmodule
