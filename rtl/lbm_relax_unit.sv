// Relaxation unit
module lbm_relax_unit #(
  parameter int OPERAND_BITS = 19
) (
  input  logic               clk,
  input  logic [15:0]        omega_plus,
  input  logic [15:0]        omega_minus,
  input  logic               symmetric,
  input  logic signed [15:0] pulled_first,
  input  logic signed [15:0] pulled_second,
  input  logic signed [18:0] rho_term,
  input  logic [12:0]        square_term,
  input  logic signed [15:0] usq_term,
  output logic [15:0]        value_first,
  output logic [15:0]        value_second
);

  localparam int PRODUCT_BITS = OPERAND_BITS + 17;
  localparam int KEPT_BITS = PRODUCT_BITS - 15;
  localparam int SPLIT = (PRODUCT_BITS + 2) / 2;
  localparam int HIGH_BITS = PRODUCT_BITS - SPLIT;

  // Start np = p_i + p_j - 2 rho_term - 2 square_term or nm = p_i - p_j - 2 em in
  // carry-save form. The lane gives p_j for np and ~p_j for nm, so the unit needs
  // no select on its operands; the constant row adds the two ones of the negated
  // terms and, for nm, the one of -p_j = ~p_j + 1.
  logic [OPERAND_BITS-1:0] partial_rows [5];
  logic [OPERAND_BITS-1:0] partial_sum;
  logic [OPERAND_BITS-1:1] partial_carry;
  logic [OPERAND_BITS-1:0] partial_sum_q;
  logic [OPERAND_BITS-1:1] partial_carry_q;
  logic signed [16:0]      offset;
  logic signed [16:0]      offset_q;
  logic                    symmetric_o_q;

  assign partial_rows[0] = OPERAND_BITS'(pulled_first);
  assign partial_rows[1] = OPERAND_BITS'(pulled_second);
  assign partial_rows[2] = ~(OPERAND_BITS'(rho_term) << 1);
  assign partial_rows[3] = ~(OPERAND_BITS'(square_term) << 1);
  assign partial_rows[4] = OPERAND_BITS'({1'b1, !symmetric});

  lbm_csa_tree #(
    .ROWS (5),
    .WIDTH(OPERAND_BITS)
  ) u_partial_tree (
    .rows (partial_rows),
    .sum  (partial_sum),
    .carry(partial_carry)
  );

  // Form the offset -(p_i + p_j) - 1 or -(p_i - p_j)
  assign offset = ~17'(pulled_first) + ~17'(pulled_second) + 17'(1);

  always_ff @(posedge clk) begin
    partial_sum_q <= partial_sum;
    partial_carry_q <= partial_carry;
    offset_q <= offset;
    symmetric_o_q <= symmetric;
  end

  // Finish np with 2 usq_term, which is zero for nm
  logic signed [OPERAND_BITS-1:0] operand_q;
  logic signed [16:0]             offset_x_q;
  logic [15:0]                    rate_q;
  logic                           symmetric_x_q;

  always_ff @(posedge clk) begin
    operand_q <= partial_sum_q + {partial_carry_q, 1'b0} + (OPERAND_BITS'(usq_term) <<< 1);
    offset_x_q <= offset_q;
    rate_q <= symmetric_o_q ? omega_plus : omega_minus;
    symmetric_x_q <= symmetric_o_q;
  end

  // Multiply by the rate and add 2^14 times the offset:
  // A = wp np - 2^14 (p_i + p_j) - 2^14 or B = wm nm - 2^14 (p_i - p_j)
  logic [PRODUCT_BITS-1:0] offset_row;
  logic [PRODUCT_BITS-1:0] product_sum;
  logic [PRODUCT_BITS-1:1] product_carry;
  logic [PRODUCT_BITS-1:0] product_sum_q;
  logic [PRODUCT_BITS-1:1] product_carry_q;
  logic                    symmetric_y_q;

  assign offset_row = PRODUCT_BITS'(offset_x_q) << 14;

  lbm_multiply_cs #(
    .FACTOR_BITS (16),
    .OPERAND_BITS(OPERAND_BITS),
    .WIDTH       (PRODUCT_BITS)
  ) u_multiply (
    .factor (rate_q),
    .operand(operand_q),
    .addend (offset_row),
    .sum    (product_sum),
    .carry  (product_carry)
  );

  always_ff @(posedge clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    symmetric_y_q <= symmetric_x_q;
  end

  // The new values are p_i - ((wp np + wm nm + 2^14) >>> 15) = ~(A + B) >>> 15 and
  // p_j - ((wp np - wm nm + 2^14) >>> 15) = ~(A - B) >>> 15. Both sums are
  // resolved over three cycles, split at bit SPLIT, so that no cycle carries
  // through more than about 20 bits.

  // Resolve the low part of B while A is multiplied
  logic [SPLIT:0]           b_low;
  logic [SPLIT-1:0]         b_low_q;
  logic                     b_low_carry_q;
  logic [HIGH_BITS-1:0]     b_high_sum_q;
  logic [HIGH_BITS-1:0]     b_high_carry_q;

  assign b_low = {1'b0, product_sum_q[SPLIT-1:0]} + {1'b0, product_carry_q[SPLIT-1:1], 1'b0};

  always_ff @(posedge clk) begin
    if (!symmetric_y_q) begin
      b_low_q <= b_low[SPLIT-1:0];
      b_low_carry_q <= b_low[SPLIT];
      b_high_sum_q <= product_sum_q[PRODUCT_BITS-1:SPLIT];
      b_high_carry_q <= product_carry_q[PRODUCT_BITS-1:SPLIT];
    end
  end

  // Resolve the low parts of A + B and A - B, and keep the high part of A
  // Below SPLIT, -B = ~b_low + 1 with a borrow that the high part takes back.
  logic [SPLIT-1:0]     a_low_sum;
  logic [SPLIT-1:0]     a_low_carry;
  logic [SPLIT-1:0]     plus_xor;
  logic [SPLIT-1:0]     plus_majority;
  logic [SPLIT-1:0]     minus_xor;
  logic [SPLIT-1:0]     minus_majority;
  logic [SPLIT:0]       plus_low;
  logic [SPLIT:0]       minus_low;
  logic [HIGH_BITS-1:0] a_high_sum_q;
  logic [HIGH_BITS-1:0] a_high_carry_q;
  logic [SPLIT-16:0]    plus_low_q;
  logic [SPLIT-16:0]    minus_low_q;
  logic [1:0]           plus_carries_q;
  logic [1:0]           minus_carries_q;
  logic                 resolve_q;

  assign a_low_sum = product_sum_q[SPLIT-1:0];
  assign a_low_carry = {product_carry_q[SPLIT-1:1], 1'b0};
  assign plus_xor = a_low_sum ^ a_low_carry ^ b_low_q;
  assign plus_majority = (a_low_sum & a_low_carry) | (a_low_sum & b_low_q) | (a_low_carry & b_low_q);
  assign minus_xor = a_low_sum ^ a_low_carry ^ ~b_low_q;
  assign minus_majority = (a_low_sum & a_low_carry) | (a_low_sum & ~b_low_q) | (a_low_carry & ~b_low_q);
  assign plus_low = {1'b0, plus_xor} + {plus_majority[SPLIT-2:0], 1'b0};
  assign minus_low = {1'b0, minus_xor} + {minus_majority[SPLIT-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (symmetric_y_q) begin
      a_high_sum_q <= product_sum_q[PRODUCT_BITS-1:SPLIT];
      a_high_carry_q <= product_carry_q[PRODUCT_BITS-1:SPLIT];
      plus_low_q <= plus_low[SPLIT-1:15];
      minus_low_q <= minus_low[SPLIT-1:15];
      plus_carries_q <= {plus_majority[SPLIT-1], plus_low[SPLIT]};
      minus_carries_q <= {minus_majority[SPLIT-1], minus_low[SPLIT]};
    end
    resolve_q <= symmetric_y_q;
  end

  // Resolve the high parts
  // Each sum has four rows and three single bits at its lowest place: two go into
  // the free lowest places of the compressor's carry rows and one is the carry in.
  logic [HIGH_BITS-1:0] high [2];
  logic [KEPT_BITS-1:0] plus_q;
  logic [KEPT_BITS-1:0] minus_q;

  for (genvar side = 0; side < 2; side++) begin : g_high
    logic [HIGH_BITS-1:0] first_sum;
    logic [HIGH_BITS-1:0] first_carry;
    logic [HIGH_BITS-1:0] second_sum;
    logic [HIGH_BITS-1:0] second_carry;
    logic [HIGH_BITS-1:0] b_sum;
    logic [HIGH_BITS-1:0] b_carry;
    logic [2:0]           single;

    if (side == 0) begin : g_plus
      assign b_sum = b_high_sum_q;
      assign b_carry = b_high_carry_q;
      assign single = {b_low_carry_q, plus_carries_q};
    end else begin : g_minus
      assign b_sum = ~b_high_sum_q;
      assign b_carry = ~b_high_carry_q;
      assign single = {!b_low_carry_q, minus_carries_q};
    end

    assign first_sum = a_high_sum_q ^ a_high_carry_q ^ b_sum;
    assign first_carry = {((a_high_sum_q[HIGH_BITS-2:0] & a_high_carry_q[HIGH_BITS-2:0])
        | (a_high_sum_q[HIGH_BITS-2:0] & b_sum[HIGH_BITS-2:0])
        | (a_high_carry_q[HIGH_BITS-2:0] & b_sum[HIGH_BITS-2:0])), single[2]};
    assign second_sum = first_sum ^ first_carry ^ b_carry;
    assign second_carry = {((first_sum[HIGH_BITS-2:0] & first_carry[HIGH_BITS-2:0])
        | (first_sum[HIGH_BITS-2:0] & b_carry[HIGH_BITS-2:0])
        | (first_carry[HIGH_BITS-2:0] & b_carry[HIGH_BITS-2:0])), single[1]};
    assign high[side] = second_sum + second_carry + HIGH_BITS'(single[0]);
  end

  always_ff @(posedge clk) begin
    if (resolve_q) begin
      plus_q <= {high[0], plus_low_q};
      minus_q <= {high[1], minus_low_q};
    end
  end

  // Relax both members of the pair
  lbm_saturate #(
    .BITS(KEPT_BITS)
  ) u_saturate_first (
    .value (signed'(~plus_q)),
    .result(value_first)
  );

  lbm_saturate #(
    .BITS(KEPT_BITS)
  ) u_saturate_second (
    .value (signed'(~minus_q)),
    .result(value_second)
  );

endmodule
