// Cell moments
module lbm_lane_moments
  import lbm_pkg::*;
(
  input  logic                     clk,
  input  logic [RECORD_BITS-1:0]   pulled,
  output logic signed [20:0]       rho,
  output logic signed [15:0]       velocity [3]
);

  localparam int RHO_BITS = 21;
  localparam int MOMENTUM_BITS = 20;
  localparam int MOMENTUM_SPLIT = 10;

  function automatic int component(input int axis, input int x, input int y, input int z);
    if (axis == 0) begin
      return x;
    end
    if (axis == 1) begin
      return y;
    end
    return z;
  endfunction

  function automatic int moving_count(input int axis);
    int count;
    count = 0;
    for (int direction = 0; direction < DIRECTIONS; direction++) begin
      if (component(axis, CX[direction], CY[direction], CZ[direction]) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int backward_count(input int axis);
    int count;
    count = 0;
    for (int direction = 0; direction < DIRECTIONS; direction++) begin
      if (component(axis, CX[direction], CY[direction], CZ[direction]) < 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int moving_direction(input int axis, input int index);
    int count;
    count = 0;
    for (int direction = 0; direction < DIRECTIONS; direction++) begin
      if (component(axis, CX[direction], CY[direction], CZ[direction]) != 0) begin
        if (count == index) begin
          return direction;
        end
        count++;
      end
    end
    return 0;
  endfunction

  logic [RHO_BITS-1:0] rho_rows [DIRECTIONS];
  logic [RHO_BITS-1:0] rho_sum;
  logic [RHO_BITS-1:1] rho_carry;
  logic [RHO_BITS-1:0] rho_sum_q;
  logic [RHO_BITS-1:1] rho_carry_q;
  logic [15:0]         saturated [3];

  // Sum the mass
  // p_0 enters sign-extended and the other values with their sign bit inverted,
  // which adds 2^15 each. Their offsets make 9 * 2^16, so the row of p_1 takes
  // them off in its unused upper bits and the tree keeps to 19 rows, six levels.
  localparam logic [RHO_BITS-1:0] RHO_OFFSET = -RHO_BITS'((DIRECTIONS - 1) << (VALUE_BITS - 1));

  assign rho_rows[0] = RHO_BITS'(signed'(pulled[VALUE_BITS-1:0]));

  for (genvar direction = 1; direction < DIRECTIONS; direction++) begin : g_rho_row
    localparam int BASE = VALUE_BITS * direction;
    logic [RHO_BITS-1:0] biased;
    assign biased = RHO_BITS'({~pulled[BASE+VALUE_BITS-1], pulled[BASE+:VALUE_BITS-1]});
    if (direction == 1) begin : g_offset
      assign rho_rows[direction] = biased | RHO_OFFSET;
    end else begin : g_plain
      assign rho_rows[direction] = biased;
    end
  end

  lbm_csa_tree #(
    .ROWS (DIRECTIONS),
    .WIDTH(RHO_BITS)
  ) u_rho_tree (
    .rows (rho_rows),
    .sum  (rho_sum),
    .carry(rho_carry)
  );

  always_ff @(posedge clk) begin
    rho_sum_q <= rho_sum;
    rho_carry_q <= rho_carry;
  end

  always_ff @(posedge clk) begin
    rho <= signed'(rho_sum_q + {rho_carry_q, 1'b0});
  end

  // Sum the momentum per axis, a backward value enters as its complement plus one
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    localparam int MOVING = moving_count(axis);
    localparam int OFFSET = backward_count(axis) - (MOVING << (VALUE_BITS - 1));

    logic [MOMENTUM_BITS-1:0]              rows [MOVING+1];
    logic [MOMENTUM_BITS-1:0]              momentum_sum;
    logic [MOMENTUM_BITS-1:1]              momentum_carry;
    logic [MOMENTUM_SPLIT:0]               momentum_low;
    logic [MOMENTUM_SPLIT-1:0]             momentum_low_q;
    logic                                  momentum_low_carry_q;
    logic [MOMENTUM_BITS-1:MOMENTUM_SPLIT] momentum_high_sum_q;
    logic [MOMENTUM_BITS-1:MOMENTUM_SPLIT] momentum_high_carry_q;
    logic [MOMENTUM_BITS-1:MOMENTUM_SPLIT] momentum_high;
    logic signed [MOMENTUM_BITS-1:0]       momentum;

    for (genvar index = 0; index < MOVING; index++) begin : g_row
      localparam int DIRECTION = moving_direction(axis, index);
      localparam int BASE = VALUE_BITS * DIRECTION;
      logic [VALUE_BITS-1:0] value;
      assign value = component(axis, CX[DIRECTION], CY[DIRECTION], CZ[DIRECTION]) > 0
          ? pulled[BASE+:VALUE_BITS] : ~pulled[BASE+:VALUE_BITS];
      assign rows[index] = MOMENTUM_BITS'({~value[VALUE_BITS-1], value[VALUE_BITS-2:0]});
    end

    assign rows[MOVING] = MOMENTUM_BITS'(OFFSET);

    lbm_csa_tree #(
      .ROWS (MOVING + 1),
      .WIDTH(MOMENTUM_BITS)
    ) u_tree (
      .rows (rows),
      .sum  (momentum_sum),
      .carry(momentum_carry)
    );

    // Resolve the low part with the tree and the high part in the next cycle
    assign momentum_low = {1'b0, momentum_sum[MOMENTUM_SPLIT-1:0]}
        + {1'b0, momentum_carry[MOMENTUM_SPLIT-1:1], 1'b0};

    always_ff @(posedge clk) begin
      momentum_low_q <= momentum_low[MOMENTUM_SPLIT-1:0];
      momentum_low_carry_q <= momentum_low[MOMENTUM_SPLIT];
      momentum_high_sum_q <= momentum_sum[MOMENTUM_BITS-1:MOMENTUM_SPLIT];
      momentum_high_carry_q <= momentum_carry[MOMENTUM_BITS-1:MOMENTUM_SPLIT];
    end

    assign momentum_high = momentum_high_sum_q + momentum_high_carry_q
        + (MOMENTUM_BITS - MOMENTUM_SPLIT)'(momentum_low_carry_q);
    assign momentum = signed'({momentum_high, momentum_low_q});

    lbm_saturate #(
      .BITS(MOMENTUM_BITS)
    ) u_saturate (
      .value (momentum),
      .result(saturated[axis])
    );

    always_ff @(posedge clk) begin
      velocity[axis] <= signed'(saturated[axis]);
    end
  end

endmodule
