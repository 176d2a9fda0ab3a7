// Register ring endpoint
module lbm_register_ring (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        start_level,
  output logic [11:0] cfg_planes,
  output logic [39:0] cfg_src_base,
  output logic [39:0] cfg_dst_base,
  output logic [15:0] cfg_omega_plus,
  output logic [15:0] cfg_omega_minus,
  output logic [3:0]  cfg_halo_enable,
  input  logic        status_busy,
  input  logic        status_done,
  input  logic        status_error,
  input  logic [3:0]  status_link_up
);

  localparam logic [31:0] ID_VALUE = 32'h4C42_4D31;

  // Register indices
  localparam logic [7:0] INDEX_ID = 8'd0;
  localparam logic [7:0] INDEX_CONTROL = 8'd1;
  localparam logic [7:0] INDEX_STATUS = 8'd2;
  localparam logic [7:0] INDEX_PLANES = 8'd3;
  localparam logic [7:0] INDEX_SRC_LO = 8'd4;
  localparam logic [7:0] INDEX_SRC_HI = 8'd5;
  localparam logic [7:0] INDEX_DST_LO = 8'd6;
  localparam logic [7:0] INDEX_DST_HI = 8'd7;
  localparam logic [7:0] INDEX_OMEGA = 8'd8;
  localparam logic [7:0] INDEX_HALO_ENABLE = 8'd9;

  logic        in_present;
  logic        in_valid;
  logic [31:0] in_data;
  logic        expect_data;
  logic        header_word;
  logic        data_word;
  logic        packet_taken;
  logic        packet_here;
  logic        packet_write;
  logic [7:0]  packet_index;
  logic        write_strobe;
  logic        read_strobe;
  logic [31:0] read_value;

  logic [25:0] src_base_low;
  logic [7:0]  src_base_high;
  logic [25:0] dst_base_low;
  logic [7:0]  dst_base_high;

  logic [6:0]  status_core;
  logic [6:0]  status_held;
  logic        status_toggle;
  logic        status_toggle_ring;
  logic        status_ack;
  logic        status_ack_core;
  logic        status_fresh;
  logic [6:0]  status_ring;
  logic [31:0] status_value;

  // Register the input pins
  // in_present follows the pins through a ring reset as well, and in_valid
  // marks only the words taken after it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_present <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // Frame packets
  // A header is the first valid word after an idle cycle or a data word. A
  // header followed by an idle cycle passes on without effect, and the next
  // valid word starts a new packet. Every tile frames the same words this way
  // because the idle cycles travel with the packets. The framing runs through
  // a ring reset, so that the data word of a packet cut by the reset is never
  // taken for a header.
  assign header_word = in_present & ~expect_data;
  assign data_word = in_present & expect_data;

  always_ff @(posedge ring_clk) begin
    expect_data <= header_word;
  end

  // Take a packet only if its header came after the reset
  // A packet that starts earlier is dropped whole, its data word included.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      packet_taken <= 1'b0;
    end else if (header_word) begin
      packet_taken <= in_valid;
    end
  end

  // Decode the header
  always_ff @(posedge ring_clk) begin
    if (header_word) begin
      packet_here <= in_data[23:16] == 8'd0;
      packet_write <= in_data[31];
      packet_index <= in_data[7:0];
    end
  end

  assign write_strobe = data_word & packet_taken & packet_here & packet_write;
  assign read_strobe = data_word & packet_taken & packet_here & ~packet_write;

  // Store register writes
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      start_level <= 1'b0;
      cfg_planes <= '0;
      src_base_low <= '0;
      src_base_high <= '0;
      dst_base_low <= '0;
      dst_base_high <= '0;
      cfg_omega_plus <= '0;
      cfg_omega_minus <= '0;
      cfg_halo_enable <= '0;
    end else if (write_strobe) begin
      case (packet_index)
        INDEX_CONTROL: start_level <= in_data[0];
        INDEX_PLANES: cfg_planes <= in_data[11:0];
        INDEX_SRC_LO: src_base_low <= in_data[31:6];
        INDEX_SRC_HI: src_base_high <= in_data[7:0];
        INDEX_DST_LO: dst_base_low <= in_data[31:6];
        INDEX_DST_HI: dst_base_high <= in_data[7:0];
        INDEX_OMEGA: begin
          cfg_omega_plus <= in_data[15:0];
          cfg_omega_minus <= in_data[31:16];
        end
        INDEX_HALO_ENABLE: cfg_halo_enable <= in_data[3:0];
        default: ;
      endcase
    end
  end

  assign cfg_src_base = {src_base_high, src_base_low, 6'd0};
  assign cfg_dst_base = {dst_base_high, dst_base_low, 6'd0};

  // Pass the status word under a toggle handshake
  // The core side loads the whole word and inverts the toggle in one cycle,
  // and loads again only once the acknowledge shows that the ring side has
  // taken it. The ring side takes the word when the synchronized toggle
  // changes, two ring edges after it, so the word has settled by then. The
  // core side has no reset, so the status follows the core through a core
  // reset. Its word may be stale or unknown across a ring reset, so the ring
  // side acknowledges the first word after its reset without taking it.
  assign status_core = {status_link_up, status_error, status_done, status_busy};

  lbm_sync u_status_ack_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (status_ack),
    .data_out (status_ack_core)
  );

  always_ff @(posedge clk) begin
    status_toggle <= ~status_ack_core;
    if (status_ack_core == status_toggle) begin
      status_held <= status_core;
    end
  end

  lbm_sync u_status_toggle_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (status_toggle),
    .data_out (status_toggle_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
      status_fresh <= 1'b0;
      status_ring <= '0;
    end else if (status_toggle_ring != status_ack) begin
      status_ack <= status_toggle_ring;
      status_fresh <= 1'b1;
      if (status_fresh) begin
        status_ring <= status_held;
      end
    end
  end

  assign status_value = {24'd0, status_ring[6:3], 1'b0, status_ring[2:0]};

  // Select the read value
  always_comb begin
    case (packet_index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_CONTROL: read_value = {31'd0, start_level};
      INDEX_STATUS: read_value = status_value;
      INDEX_PLANES: read_value = {20'd0, cfg_planes};
      INDEX_SRC_LO: read_value = {src_base_low, 6'd0};
      INDEX_SRC_HI: read_value = {24'd0, src_base_high};
      INDEX_DST_LO: read_value = {dst_base_low, 6'd0};
      INDEX_DST_HI: read_value = {24'd0, dst_base_high};
      INDEX_OMEGA: read_value = {cfg_omega_minus, cfg_omega_plus};
      INDEX_HALO_ENABLE: read_value = {28'd0, cfg_halo_enable};
      default: read_value = '0;
    endcase
  end

  // Pass every word of a taken packet on
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid & (header_word | packet_taken);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_word) begin
      ring_out_data <= {in_data[31:24], in_data[23:16] - 8'd1, in_data[15:0]};
    end else if (read_strobe) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= in_data;
    end
  end

endmodule
