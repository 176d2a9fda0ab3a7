// Halo link pin stage
module lbm_halo_pin_stage (
  input  logic        clk,
  input  logic        rst_n,
  // unit side
  input  logic        unit_tx_valid,
  input  logic [63:0] unit_tx_data,
  output logic [1:0]  unit_tx_credit,
  output logic        unit_tx_ready,
  output logic        unit_rx_valid,
  output logic [63:0] unit_rx_data,
  input  logic [1:0]  unit_rx_credit,
  input  logic        unit_rx_ready,
  // pin side
  output logic        pin_tx_valid,
  output logic [63:0] pin_tx_data,
  input  logic [1:0]  pin_tx_credit,
  input  logic        pin_tx_ready,
  input  logic        pin_rx_valid,
  input  logic [63:0] pin_rx_data,
  output logic [1:0]  pin_rx_credit,
  output logic        pin_rx_ready
);

  // Register the flits and credits once more
  // The ready levels pass straight through, so that a link drop keeps its
  // timing on every side; a credit or flit that lands after a drop is
  // ignored by the side whose ready is low.
  assign pin_rx_ready = unit_rx_ready;
  assign unit_tx_ready = pin_tx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_tx_valid <= 1'b0;
      pin_rx_credit <= 2'b00;
      unit_rx_valid <= 1'b0;
      unit_tx_credit <= 2'b00;
    end else begin
      pin_tx_valid <= unit_tx_valid;
      pin_rx_credit <= unit_rx_credit;
      unit_rx_valid <= pin_rx_valid;
      unit_tx_credit <= pin_tx_credit;
    end
  end

  always_ff @(posedge clk) begin
    pin_tx_data <= unit_tx_data;
    unit_rx_data <= pin_rx_data;
  end

endmodule
