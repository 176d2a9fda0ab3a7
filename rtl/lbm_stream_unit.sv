// Stream unit
module lbm_stream_unit (
  input  logic          clk,
  input  logic          rst_n,
  // sweep
  input  logic          sweep_start,
  input  logic          sweep_active,
  input  logic          sweep_abort,
  input  logic [11:0]   cfg_planes,
  input  logic          base_load,
  input  logic [39:6]   src_base,
  input  logic [39:6]   dst_base,
  output logic          writes_done,
  output logic          transfers_idle,
  output logic          response_error,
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
  // quarters
  output logic [3:0]    in_valid,
  input  logic [3:0]    in_ready,
  output logic [511:0]  in_data,
  input  logic [3:0]    out_valid,
  output logic [3:0]    out_ready,
  input  logic [2047:0] out_data,
  input  logic [3:0]    out_half,
  // read beat snoop
  output logic          beat_valid,
  input  logic          beat_ready,
  output logic [511:0]  beat_data,
  output logic [1:0]    beat_quarter,
  output logic [15:0]   beat_row,
  output logic [3:0]    beat_index,
  output logic          beat_leave,
  output logic [1:0]    beat_next_quarter,
  output logic [3:0]    beat_next_row,
  output logic [3:0]    beat_next_index
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [7:0] MAX_OUTSTANDING = 8'd128;

  logic         channel_enable;
  logic         running;

  logic         issue_valid;
  logic         issue;
  logic         request_free;
  logic         hold_valid;
  logic [39:6]  hold_address;
  logic [39:6]  issue_address;
  logic         issue_seen;
  logic         take_seen;
  logic [7:0]   reads_outstanding;
  logic         below_limit;

  logic         read_take;
  logic         read_full;
  logic         spare_full;
  logic         read_forward;
  logic         read_leave;
  logic [3:0]   hand_next;
  logic [3:0]   quarter_room;

  logic         write_error;

  // Enable the ready outputs after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_enable <= 1'b0;
    end else begin
      channel_enable <= 1'b1;
    end
  end

  // Stop new requests during an abort and in the start cycle
  // In the start cycle the read order still holds the previous sweep's
  // position, and the quarters clear their write beats only at its end.
  assign running = sweep_active & ~sweep_abort & ~sweep_start;

  // Order the reads
  lbm_read_order u_order (
    .clk                 (clk),
    .restart             (sweep_start),
    .planes              (cfg_planes),
    .base_load           (base_load),
    .base                (src_base),
    .issue_advance       (issue),
    .issue_valid         (issue_valid),
    .issue_address       (issue_address),
    .return_advance      (read_leave),
    .return_quarter      (beat_quarter),
    .return_beat         (beat_index),
    .return_row          (beat_row),
    .return_next_quarter (beat_next_quarter),
    .return_next_beat    (beat_next_index),
    .return_next_row     (beat_next_row)
  );

  // Issue a read unless one is already held back
  // A read that meets a busy address register waits in the hold register, so
  // that issue depends on no AXI input and only the register loads do.
  assign issue = running & issue_valid & below_limit & ~hold_valid;
  assign request_free = ~axi_arvalid | axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (request_free) begin
      hold_valid <= 1'b0;
    end else if (issue) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue & ~request_free) begin
      hold_address <= issue_address;
    end
  end

  // Offer the read, held until ARREADY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (request_free) begin
      axi_arvalid <= hold_valid | issue;
    end
  end

  always_ff @(posedge clk) begin
    if (request_free) begin
      axi_araddr <= {hold_valid ? hold_address : issue_address, 6'd0};
    end
  end

  // Count reads from request to data
  // The counter follows registered copies of the handshakes, which arrive
  // late from the AXI inputs. The limit counts an issue still in the copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_seen <= 1'b0;
      take_seen <= 1'b0;
      reads_outstanding <= '0;
    end else begin
      issue_seen <= issue;
      take_seen <= read_take;
      if (issue_seen & ~take_seen) begin
        reads_outstanding <= reads_outstanding + 8'd1;
      end else if (take_seen & ~issue_seen) begin
        reads_outstanding <= reads_outstanding - 8'd1;
      end
    end
  end

  assign below_limit = reads_outstanding < (issue_seen ? MAX_OUTSTANDING - 8'd1 : MAX_OUTSTANDING);

  // Judge each quarter's room from its registered in_ready
  // The flag covers the next cycle, when a leaving beat reaches the quarter.
  // A beat handed in this cycle or the next may fill the slot that in_ready
  // showed, so the quarter counts as full until both have passed.
  for (genvar q = 0; q < 4; q++) begin : g_hand
    assign hand_next[q] = read_leave & ~sweep_abort & (beat_quarter == 2'(q));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_room <= '0;
    end else begin
      quarter_room <= in_ready & ~in_valid & ~hand_next;
    end
  end

  // Let the head beat leave on registered flags only
  // During an abort the beat is dropped, so that every outstanding read
  // still completes.
  assign read_forward = read_full & ~sweep_abort;
  assign read_leave = read_full & (sweep_abort | (quarter_room[beat_quarter] & beat_ready));
  assign beat_valid = read_forward & quarter_room[beat_quarter];
  assign beat_leave = read_leave;
  assign read_take = axi_rvalid & axi_rready;

  // Hold up to two read beats
  // The beat register holds the head beat in read order. The input data
  // register hands the leaving beat to its quarter in the next cycle, or
  // holds a second beat while the head stays. It never needs both at once,
  // because RREADY is low while it holds a second beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_full <= 1'b0;
      spare_full <= 1'b0;
      axi_rready <= 1'b0;
    end else if (spare_full) begin
      spare_full <= ~read_leave;
      axi_rready <= read_leave;
    end else begin
      read_full <= read_take | (read_full & ~read_leave);
      spare_full <= read_take & read_full & ~read_leave;
      axi_rready <= ~(read_take & read_full & ~read_leave);
    end
  end

  // Move the beat data
  // The return position names the head beat and advances as the beat leaves.
  always_ff @(posedge clk) begin
    if (spare_full ? read_leave : read_take & (~read_full | read_leave)) begin
      beat_data <= spare_full ? in_data : axi_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (read_leave) begin
      in_data <= beat_data;
    end else if (read_take & read_full) begin
      in_data <= axi_rdata;
    end
  end

  // Hand the leaving beat to its quarter from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= hand_next;
    end
  end

  // Merge and write the quarters' beats
  lbm_write_merge u_write (
    .clk            (clk),
    .rst_n          (rst_n),
    .channel_enable (channel_enable),
    .base_load      (base_load),
    .take_enable    (running),
    .dst_base       (dst_base),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_half       (out_half),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .writes_done    (writes_done),
    .write_error    (write_error)
  );

  // Report completion and response errors
  assign transfers_idle = writes_done & ~read_full & ~spare_full & ~issue_seen & (reads_outstanding == 8'd0);
  assign response_error = (read_take & (axi_rresp != OKAY)) | write_error;

endmodule
