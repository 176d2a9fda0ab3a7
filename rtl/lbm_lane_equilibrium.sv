// Equilibrium terms of a cell
module lbm_lane_equilibrium
  import lbm_pkg::*;
(
  input  logic                clk,
  input  logic [4:0]          slot,
  input  logic signed [20:0]  rho,
  input  logic signed [15:0]  velocity [3],
  output logic signed [13:0]  cu_term [PAIRS],
  output logic [13:0]         cu_square_term [PAIRS],
  output logic signed [16:0]  rho_axis,
  output logic signed [15:0]  rho_diagonal,
  output logic signed [18:0]  rho_rest,
  output logic [11:0]         usq_axis,
  output logic [11:0]         usq_diagonal,
  output logic signed [15:0]  velocity_rest
);

  // Rounded 2^16 / n, the others follow as 3641 = 2 * 1820 + 1,
  // 10923 = 2 * 5461 + 1 and 5461 = 2 * 2731 - 1
  localparam int RHO_DIAGONAL = 1820;
  localparam int CU_DIAGONAL = 5461;
  localparam int USQ_DIAGONAL = 2731;

  localparam int AXIS_PAIRS = 3;
  localparam int SHARED = 3;
  localparam int CU_BITS = 17;
  localparam int SQUARE_BITS = 32;
  localparam int CU_PRODUCT_BITS = 30;
  localparam int RHO_PRODUCT_BITS = 32;
  localparam int USQ_PRODUCT_BITS = 44;
  localparam int USQ_TERMS = 14;
  localparam int CU_SPLIT = 15;
  localparam int SQUARE_SPLIT = 18;
  localparam int USQ_SPLIT = 22;
  localparam int REST_BITS = 19;
  localparam int VELOCITY_BITS = 16;

  function automatic int component(input int axis, input int x, input int y, input int z);
    if (axis == 0) begin
      return x;
    end
    if (axis == 1) begin
      return y;
    end
    return z;
  endfunction

  function automatic int set_bit_position(input int constant, input int index);
    int count;
    count = 0;
    for (int position = 0; position < 32; position++) begin
      if (((constant >> position) & 1) == 1) begin
        if (count == index) begin
          return position;
        end
        count++;
      end
    end
    return 0;
  endfunction

  // Project the velocity on every direction pair
  logic signed [CU_BITS-1:0] cu [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_cu
    localparam int DIRECTION = 2 * pair + 1;
    logic signed [CU_BITS-1:0] parts [3];

    for (genvar axis = 0; axis < 3; axis++) begin : g_part
      if (component(axis, CX[DIRECTION], CY[DIRECTION], CZ[DIRECTION]) > 0) begin : g_forward
        assign parts[axis] = CU_BITS'(velocity[axis]);
      end else if (component(axis, CX[DIRECTION], CY[DIRECTION], CZ[DIRECTION]) < 0) begin : g_backward
        assign parts[axis] = -CU_BITS'(velocity[axis]);
      end else begin : g_still
        assign parts[axis] = '0;
      end
    end

    assign cu[pair] = parts[0] + parts[1] + parts[2];
  end

  // Share three squarers over three slots, pair 3 s + m in slot s
  // Each sum is resolved in two parts so that no cycle carries through more than
  // about 20 bits. The scaled cu takes its low part in its own cycle, since the
  // first pairs of units 3 and 4 need it two cycles later; the square takes both
  // parts after its cycle, and its pairs wait one cycle more.
  logic signed [CU_BITS-1:0] cu_q [SHARED];
  logic [SQUARE_BITS-1:0]    square_sum_q [SHARED];
  logic [SQUARE_BITS-1:1]    square_carry_q [SHARED];
  logic [SQUARE_BITS-1:0]    square_rows [2*SHARED];
  logic [13:0]               square_shifted [SHARED];
  logic signed [13:0]        cu_scaled [SHARED];

  for (genvar unit = 0; unit < SHARED; unit++) begin : g_shared
    logic signed [CU_BITS-1:0]         operand;
    logic signed [CU_BITS-1:0]         cu_operand;
    logic [CU_PRODUCT_BITS-1:0]        cu_addend;
    logic [SQUARE_BITS-1:0]            square_sum;
    logic [SQUARE_BITS-1:1]            square_carry;
    logic [CU_PRODUCT_BITS-1:0]        cu_sum;
    logic [CU_PRODUCT_BITS-1:1]        cu_carry;
    logic [CU_SPLIT:0]                 cu_low;
    logic [CU_PRODUCT_BITS-1:CU_SPLIT] cu_high_sum_q;
    logic [CU_PRODUCT_BITS-1:CU_SPLIT] cu_high_carry_q;
    logic                              cu_low_carry_q;
    logic [SQUARE_SPLIT:0]             square_low;
    logic [SQUARE_BITS-1:SQUARE_SPLIT] square_high_sum_q;
    logic [SQUARE_BITS-1:SQUARE_SPLIT] square_high_carry_q;
    logic                              square_low_carry_q;

    always_ff @(posedge clk) begin
      cu_q[unit] <= slot[0] ? cu[SHARED+unit] : cu[2*SHARED+unit];
    end

    assign operand = slot[0] ? CU_BITS'(velocity[unit]) : cu_q[unit];

    lbm_square_cs #(
      .BITS (CU_BITS),
      .WIDTH(SQUARE_BITS)
    ) u_square (
      .value(operand),
      .sum  (square_sum),
      .carry(square_carry)
    );

    // Scale an axis cu by 10923 as 2 cu * 5461 + cu
    assign cu_operand = slot[0] ? operand <<< 1 : operand;
    assign cu_addend = slot[0] ? CU_PRODUCT_BITS'(operand) : '0;

    lbm_constant_multiply_cs #(
      .CONSTANT    (CU_DIAGONAL),
      .OPERAND_BITS(CU_BITS),
      .WIDTH       (CU_PRODUCT_BITS)
    ) u_cu_scale (
      .operand(cu_operand),
      .addend (cu_addend),
      .sum    (cu_sum),
      .carry  (cu_carry)
    );

    // Resolve the low part of the scaled cu
    assign cu_low = {1'b0, cu_sum[CU_SPLIT-1:0]} + {1'b0, cu_carry[CU_SPLIT-1:1], 1'b0};

    always_ff @(posedge clk) begin
      square_sum_q[unit] <= square_sum;
      square_carry_q[unit] <= square_carry;
      cu_high_sum_q <= cu_sum[CU_PRODUCT_BITS-1:CU_SPLIT];
      cu_high_carry_q <= cu_carry[CU_PRODUCT_BITS-1:CU_SPLIT];
      cu_low_carry_q <= cu_low[CU_SPLIT];
    end

    // Resolve the low part of the square
    assign square_low = {1'b0, square_sum_q[unit][SQUARE_SPLIT-1:0]}
        + {1'b0, square_carry_q[unit][SQUARE_SPLIT-1:1], 1'b0};

    always_ff @(posedge clk) begin
      square_high_sum_q <= square_sum_q[unit][SQUARE_BITS-1:SQUARE_SPLIT];
      square_high_carry_q <= square_carry_q[unit][SQUARE_BITS-1:SQUARE_SPLIT];
      square_low_carry_q <= square_low[SQUARE_SPLIT];
    end

    // Resolve the high parts, which are the kept bits
    assign square_shifted[unit] = square_high_sum_q + square_high_carry_q + 14'(square_low_carry_q);
    assign cu_scaled[unit] = 14'((cu_high_sum_q + cu_high_carry_q
        + (CU_PRODUCT_BITS - CU_SPLIT)'(cu_low_carry_q)) >> (16 - CU_SPLIT));

    assign square_rows[2*unit] = square_sum_q[unit];
    assign square_rows[2*unit+1] = {square_carry_q[unit], 1'b0};
  end

  // Keep each pair's terms until its relaxation
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair_term
    localparam int SLOT = pair / SHARED;
    localparam int UNIT = pair % SHARED;

    always_ff @(posedge clk) begin
      if (slot[SLOT+1]) begin
        cu_term[pair] <= cu_scaled[UNIT];
      end
      if (slot[SLOT+2]) begin
        cu_square_term[pair] <= square_shifted[UNIT];
      end
    end
  end

  // Add the axis squares for usq in carry-save form in cycle 4
  logic [SQUARE_BITS-1:0] usq_sum;
  logic [SQUARE_BITS-1:1] usq_carry;
  logic [SQUARE_BITS-1:0] usq_sum_q;
  logic [SQUARE_BITS-1:1] usq_carry_q;

  lbm_csa_tree #(
    .ROWS (2 * SHARED),
    .WIDTH(SQUARE_BITS)
  ) u_usq_tree (
    .rows (square_rows),
    .sum  (usq_sum),
    .carry(usq_carry)
  );

  always_ff @(posedge clk) begin
    usq_sum_q <= usq_sum;
    usq_carry_q <= usq_carry;
  end

  // Scale usq by 2731, and by 5461 as 2 * 2731 - 1, in carry-save form in cycle 5
  // Both rows of usq are multiplied, which is exact because all rows of the usq
  // tree are positive and their sum stays below 2^32. The subtraction of usq is
  // ~usq_sum + ~usq_carry + 2, one in the free lowest place of the doubled row
  // and one as the carry into its low part.
  logic [USQ_PRODUCT_BITS-1:0] usq_diagonal_rows [USQ_TERMS];
  logic [USQ_PRODUCT_BITS-1:0] usq_diagonal_sum;
  logic [USQ_PRODUCT_BITS-1:1] usq_diagonal_carry;
  logic [USQ_PRODUCT_BITS-1:0] usq_axis_rows [4];
  logic [USQ_PRODUCT_BITS-1:0] usq_axis_sum;
  logic [USQ_PRODUCT_BITS-1:1] usq_axis_carry;
  logic [USQ_PRODUCT_BITS-1:0] usq_diagonal_sum_q;
  logic [USQ_PRODUCT_BITS-1:1] usq_diagonal_carry_q;
  logic [USQ_PRODUCT_BITS-1:0] usq_axis_sum_q;
  logic [USQ_PRODUCT_BITS-1:1] usq_axis_carry_q;

  for (genvar term = 0; term < USQ_TERMS / 2; term++) begin : g_usq_term
    localparam int SHIFT = set_bit_position(USQ_DIAGONAL, term);
    assign usq_diagonal_rows[2*term] = USQ_PRODUCT_BITS'(usq_sum_q) << SHIFT;
    assign usq_diagonal_rows[2*term+1] = USQ_PRODUCT_BITS'({usq_carry_q, 1'b0}) << SHIFT;
  end

  lbm_csa_tree #(
    .ROWS (USQ_TERMS),
    .WIDTH(USQ_PRODUCT_BITS)
  ) u_usq_diagonal_tree (
    .rows (usq_diagonal_rows),
    .sum  (usq_diagonal_sum),
    .carry(usq_diagonal_carry)
  );

  assign usq_axis_rows[0] = {usq_diagonal_sum[USQ_PRODUCT_BITS-2:0], 1'b1};
  assign usq_axis_rows[1] = {usq_diagonal_carry[USQ_PRODUCT_BITS-2:1], 2'b00};
  assign usq_axis_rows[2] = ~USQ_PRODUCT_BITS'(usq_sum_q);
  assign usq_axis_rows[3] = ~USQ_PRODUCT_BITS'({usq_carry_q, 1'b0});

  lbm_csa_tree #(
    .ROWS (4),
    .WIDTH(USQ_PRODUCT_BITS)
  ) u_usq_axis_tree (
    .rows (usq_axis_rows),
    .sum  (usq_axis_sum),
    .carry(usq_axis_carry)
  );

  // Load in cycle 5, so that the results hold from cycle 8 to 11
  always_ff @(posedge clk) begin
    if (slot[2]) begin
      usq_diagonal_sum_q <= usq_diagonal_sum;
      usq_diagonal_carry_q <= usq_diagonal_carry;
      usq_axis_sum_q <= usq_axis_sum;
      usq_axis_carry_q <= usq_axis_carry;
    end
  end

  // Resolve the low parts in cycle 6 and the high parts in cycle 7
  logic [USQ_SPLIT:0]                  usq_diagonal_low;
  logic [USQ_SPLIT:0]                  usq_axis_low;
  logic [USQ_PRODUCT_BITS-1:USQ_SPLIT] usq_diagonal_high_sum_q;
  logic [USQ_PRODUCT_BITS-1:USQ_SPLIT] usq_diagonal_high_carry_q;
  logic [USQ_PRODUCT_BITS-1:USQ_SPLIT] usq_axis_high_sum_q;
  logic [USQ_PRODUCT_BITS-1:USQ_SPLIT] usq_axis_high_carry_q;
  logic                                usq_diagonal_low_carry_q;
  logic                                usq_axis_low_carry_q;

  assign usq_diagonal_low = {1'b0, usq_diagonal_sum_q[USQ_SPLIT-1:0]}
      + {1'b0, usq_diagonal_carry_q[USQ_SPLIT-1:1], 1'b0};
  assign usq_axis_low = {1'b0, usq_axis_sum_q[USQ_SPLIT-1:0]}
      + {1'b0, usq_axis_carry_q[USQ_SPLIT-1:1], 1'b1};

  always_ff @(posedge clk) begin
    usq_diagonal_high_sum_q <= usq_diagonal_sum_q[USQ_PRODUCT_BITS-1:USQ_SPLIT];
    usq_diagonal_high_carry_q <= usq_diagonal_carry_q[USQ_PRODUCT_BITS-1:USQ_SPLIT];
    usq_axis_high_sum_q <= usq_axis_sum_q[USQ_PRODUCT_BITS-1:USQ_SPLIT];
    usq_axis_high_carry_q <= usq_axis_carry_q[USQ_PRODUCT_BITS-1:USQ_SPLIT];
    usq_diagonal_low_carry_q <= usq_diagonal_low[USQ_SPLIT];
    usq_axis_low_carry_q <= usq_axis_low[USQ_SPLIT];
  end

  always_ff @(posedge clk) begin
    usq_diagonal <= 12'((usq_diagonal_high_sum_q + usq_diagonal_high_carry_q
        + (USQ_PRODUCT_BITS - USQ_SPLIT)'(usq_diagonal_low_carry_q)) >> (32 - USQ_SPLIT));
    usq_axis <= 12'((usq_axis_high_sum_q + usq_axis_high_carry_q
        + (USQ_PRODUCT_BITS - USQ_SPLIT)'(usq_axis_low_carry_q)) >> (32 - USQ_SPLIT));
  end

  // Scale rho by 1820, then form the axis and diagonal terms
  // The scaled rho holds from cycle 4 to 7, so the low parts resolve in cycle 4
  // and the high parts in cycle 5.
  logic [RHO_PRODUCT_BITS-1:0] rho_scaled_sum;
  logic [RHO_PRODUCT_BITS-1:1] rho_scaled_carry;
  logic [RHO_PRODUCT_BITS-1:0] rho_scaled_sum_q;
  logic [RHO_PRODUCT_BITS-1:1] rho_scaled_carry_q;
  logic [RHO_PRODUCT_BITS:0]   rho_axis_rows [3];
  logic [RHO_PRODUCT_BITS:0]   rho_axis_sum;
  logic [RHO_PRODUCT_BITS:1]   rho_axis_carry;
  logic                        rho_diagonal_low_carry_q;
  logic                        rho_axis_low_carry_q;

  lbm_constant_multiply_cs #(
    .CONSTANT    (RHO_DIAGONAL),
    .OPERAND_BITS(21),
    .WIDTH       (RHO_PRODUCT_BITS)
  ) u_rho_scale (
    .operand(rho),
    .addend ('0),
    .sum    (rho_scaled_sum),
    .carry  (rho_scaled_carry)
  );

  always_ff @(posedge clk) begin
    rho_scaled_sum_q <= rho_scaled_sum;
    rho_scaled_carry_q <= rho_scaled_carry;
  end

  // Form 3641 rho as 2 * 1820 rho + rho
  assign rho_axis_rows[0] = {rho_scaled_sum_q, 1'b0};
  assign rho_axis_rows[1] = {rho_scaled_carry_q, 2'b00};
  assign rho_axis_rows[2] = (RHO_PRODUCT_BITS + 1)'(rho);

  lbm_csa_tree #(
    .ROWS (3),
    .WIDTH(RHO_PRODUCT_BITS + 1)
  ) u_rho_axis_tree (
    .rows (rho_axis_rows),
    .sum  (rho_axis_sum),
    .carry(rho_axis_carry)
  );

  always_ff @(posedge clk) begin
    rho_diagonal_low_carry_q <= 1'(({1'b0, rho_scaled_sum_q[15:0]}
        + {1'b0, rho_scaled_carry_q[15:1], 1'b0}) >> 16);
    rho_axis_low_carry_q <= 1'(({1'b0, rho_axis_sum[15:0]} + {1'b0, rho_axis_carry[15:1], 1'b0}) >> 16);
  end

  // Load in cycle 5 and hold until cycle 9
  always_ff @(posedge clk) begin
    if (slot[2]) begin
      rho_diagonal <= rho_scaled_sum_q[31:16] + rho_scaled_carry_q[31:16]
          + 16'(rho_diagonal_low_carry_q);
      rho_axis <= rho_axis_sum[32:16] + rho_axis_carry[32:16] + 17'(rho_axis_low_carry_q);
    end
  end

  // The rest equilibrium e0 = rho - 2 (ep_1 + ... + ep_9) is taken apart as
  // rho_rest - velocity_rest. It is built from the floored pair terms, so that the
  // 19 equilibria sum to rho exactly.

  // Form rho - 2 (3 rho_axis + 6 rho_diagonal), in carry-save form in cycle 6 and
  // resolved from cycle 7. The rows wrap at 19 bits, which hold the result of
  // about rho / 3.
  logic [REST_BITS-1:0] rest_rows [6];
  logic [REST_BITS-1:0] rest_sum;
  logic [REST_BITS-1:1] rest_carry;
  logic [REST_BITS-1:0] rest_sum_q;
  logic [REST_BITS-1:1] rest_carry_q;

  assign rest_rows[0] = REST_BITS'(rho);
  assign rest_rows[1] = ~(REST_BITS'(rho_axis) << 2);
  assign rest_rows[2] = ~(REST_BITS'(rho_axis) << 1);
  assign rest_rows[3] = ~(REST_BITS'(rho_diagonal) << 3);
  assign rest_rows[4] = ~(REST_BITS'(rho_diagonal) << 2);
  assign rest_rows[5] = REST_BITS'(4);

  lbm_csa_tree #(
    .ROWS (6),
    .WIDTH(REST_BITS)
  ) u_rest_tree (
    .rows (rest_rows),
    .sum  (rest_sum),
    .carry(rest_carry)
  );

  always_ff @(posedge clk) begin
    if (slot[3]) begin
      rest_sum_q <= rest_sum;
      rest_carry_q <= rest_carry;
    end
    rho_rest <= signed'(rest_sum_q + {rest_carry_q, 1'b0});
  end

  // Form 2 (sum of the nine cu square terms) - 2 (3 usq_axis + 6 usq_diagonal),
  // in carry-save form in cycle 8 and resolved in cycle 9. The rows wrap at 16
  // bits, which hold the result of about usq / 2^17.
  logic [VELOCITY_BITS-1:0] velocity_rows [PAIRS+5];
  logic [VELOCITY_BITS-1:0] velocity_sum;
  logic [VELOCITY_BITS-1:1] velocity_carry;
  logic [VELOCITY_BITS-1:0] velocity_sum_q;
  logic [VELOCITY_BITS-1:1] velocity_carry_q;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_velocity_row
    if (pair < AXIS_PAIRS) begin : g_axis
      assign velocity_rows[pair] = VELOCITY_BITS'({cu_square_term[pair], 1'b0});
    end else begin : g_diagonal
      assign velocity_rows[pair] = VELOCITY_BITS'({cu_square_term[pair][13:1], 1'b0});
    end
  end

  assign velocity_rows[PAIRS] = ~(VELOCITY_BITS'(usq_axis) << 2);
  assign velocity_rows[PAIRS+1] = ~(VELOCITY_BITS'(usq_axis) << 1);
  assign velocity_rows[PAIRS+2] = ~(VELOCITY_BITS'(usq_diagonal) << 3);
  assign velocity_rows[PAIRS+3] = ~(VELOCITY_BITS'(usq_diagonal) << 2);
  assign velocity_rows[PAIRS+4] = VELOCITY_BITS'(4);

  lbm_csa_tree #(
    .ROWS (PAIRS + 5),
    .WIDTH(VELOCITY_BITS)
  ) u_velocity_tree (
    .rows (velocity_rows),
    .sum  (velocity_sum),
    .carry(velocity_carry)
  );

  always_ff @(posedge clk) begin
    velocity_sum_q <= velocity_sum;
    velocity_carry_q <= velocity_carry;
    velocity_rest <= signed'(velocity_sum_q + {velocity_carry_q, 1'b0});
  end

endmodule
