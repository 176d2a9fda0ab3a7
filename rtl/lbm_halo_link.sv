// Halo link state and credits
module lbm_halo_link #(
  parameter int CELL_POOL = 40
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       drop,
  input  logic       tx_ready_pin,
  input  logic [1:0] tx_credit_pin,
  input  logic       send_cell,
  input  logic       send_quad,
  input  logic       freed_cell,
  input  logic       freed_quad,
  input  logic       return_grant,
  output logic       return_request,
  output logic       rx_ready,
  output logic [1:0] rx_credit,
  output logic       link_up,
  output logic       link_up_held,
  output logic       cell_credit_ok,
  output logic       quad_credit_ok
);

  localparam int QUAD_POOL = 24;

  logic       link_up_q;
  logic [6:0] cell_credits;
  logic [4:0] quad_credits;
  logic [6:0] cell_owed;
  logic [4:0] quad_owed;
  logic [6:0] cell_return_left;
  logic [4:0] quad_return_left;
  logic       cell_pulse;
  logic       quad_pulse;
  logic       owed_turn;
  logic       cell_due;
  logic       quad_due;

  assign link_up = rx_ready & tx_ready_pin;
  // The status synchronizer takes link-up from a register: the AND of two
  // registers can glitch when both change in one cycle.
  assign link_up_held = link_up_q;
  assign cell_credit_ok = cell_credits != '0;
  assign quad_credit_ok = quad_credits != '0;

  // Receiver ready
  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= 1'b1;
    end
  end

  // Request the full-pool return at each rise of link-up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_q <= 1'b0;
      return_request <= 1'b0;
    end else begin
      link_up_q <= link_up;
      if (!link_up || return_grant) begin
        return_request <= 1'b0;
      end else if (!link_up_q) begin
        return_request <= 1'b1;
      end
    end
  end

  // Transmit credits, counted from zero at each link-up
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      cell_credits <= '0;
      quad_credits <= '0;
    end else begin
      cell_credits <= cell_credits + 7'(tx_credit_pin[0]) - 7'(send_cell);
      quad_credits <= quad_credits + 5'(tx_credit_pin[1]) - 5'(send_quad);
    end
  end

  // Return the full pool at one credit per cycle and pool, freed flits at half that rate
  // A neighbour that waits for credits then sends at most one flit every two
  // cycles. The spill queues take that rate on all four sides at once,
  // across the row reads of a frame and between sweeps. A flit freed in
  // this cycle takes the turn at once. A neighbour with its pool in use
  // sends the relay that a row transmitter waits for at each plane's start
  // only against these credits.
  assign owed_turn = !rx_credit[0] && !rx_credit[1];
  assign cell_due = cell_owed != '0 || freed_cell;
  assign quad_due = quad_owed != '0 || freed_quad;
  assign cell_pulse = cell_return_left != '0 || (cell_due && owed_turn);
  assign quad_pulse = quad_return_left != '0 ||
                      (quad_due && owed_turn && (!cell_due || cell_return_left != '0));

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      cell_return_left <= '0;
      quad_return_left <= '0;
      cell_owed <= '0;
      quad_owed <= '0;
      rx_credit <= 2'b00;
    end else begin
      rx_credit <= {quad_pulse, cell_pulse};
      if (return_grant) begin
        cell_return_left <= 7'(CELL_POOL);
        quad_return_left <= 5'(QUAD_POOL);
      end else begin
        cell_return_left <= cell_return_left - 7'(cell_return_left != '0);
        quad_return_left <= quad_return_left - 5'(quad_return_left != '0);
      end
      cell_owed <= cell_owed + 7'(freed_cell) - 7'(cell_return_left == '0 && cell_pulse);
      quad_owed <= quad_owed + 5'(freed_quad) - 5'(quad_return_left == '0 && quad_pulse);
    end
  end

endmodule
