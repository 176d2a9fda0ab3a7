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
  output logic [15:0]        value
);

  localparam int PRODUCT_BITS = OPERAND_BITS + 17;
  localparam int KEPT_BITS = PRODUCT_BITS - 15;

  // Start np = p_i + p_j - 2 rho_term - 2 square_term or nm = p_i - p_j - 2 em,
  // and the offset -(p_i + p_j) - 1 or -(p_i - p_j)
  logic signed [OPERAND_BITS-1:0] first_wide;
  logic signed [OPERAND_BITS-1:0] second_wide;
  logic signed [OPERAND_BITS-1:0] rho_wide;
  logic signed [OPERAND_BITS-1:0] square_wide;
  logic signed [16:0]             offset;
  logic signed [OPERAND_BITS-1:0] partial_q;
  logic signed [16:0]             offset_q;
  logic                           symmetric_o_q;

  assign first_wide = OPERAND_BITS'(pulled_first);
  assign second_wide = symmetric ? OPERAND_BITS'(pulled_second) : ~OPERAND_BITS'(pulled_second);
  assign rho_wide = OPERAND_BITS'(rho_term);
  assign square_wide = OPERAND_BITS'(square_term);
  assign offset = ~17'(pulled_first) + (symmetric ? ~17'(pulled_second) : 17'(pulled_second)) + 17'(1);

  // Add the missing one of -p_j = ~p_j + 1 with the other terms
  always_ff @(posedge clk) begin
    partial_q <= first_wide + second_wide + OPERAND_BITS'(!symmetric) - (rho_wide <<< 1)
        - (square_wide <<< 1);
    offset_q <= offset;
    symmetric_o_q <= symmetric;
  end

  // Finish np with 2 usq_term, which is zero for nm
  logic signed [OPERAND_BITS-1:0] operand_q;
  logic signed [16:0]             offset_x_q;
  logic [15:0]                    rate_q;
  logic                           symmetric_x_q;

  always_ff @(posedge clk) begin
    operand_q <= partial_q + (OPERAND_BITS'(usq_term) <<< 1);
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

  // Resolve B, then combine it with A while A is still in carry-save form:
  // p_i - ((wp np + wm nm + 2^14) >>> 15) = ~(A + B) >>> 15 and
  // p_j - ((wp np - wm nm + 2^14) >>> 15) = ~(A - B) >>> 15
  logic [PRODUCT_BITS-1:0] antisymmetric_q;
  logic [KEPT_BITS-1:0]    plus_q;
  logic [KEPT_BITS-1:0]    minus_q;
  logic                    first_q;

  always_ff @(posedge clk) begin
    antisymmetric_q <= product_sum_q + {product_carry_q, 1'b0};
    if (symmetric_y_q) begin
      plus_q <= KEPT_BITS'((product_sum_q + {product_carry_q, 1'b0} + antisymmetric_q) >> 15);
      minus_q <= KEPT_BITS'((product_sum_q + {product_carry_q, 1'b1} + ~antisymmetric_q) >> 15);
    end
    first_q <= symmetric_y_q;
  end

  // Relax member i, then member j of the pair
  logic signed [KEPT_BITS-1:0] relaxed;

  assign relaxed = signed'(first_q ? ~plus_q : ~minus_q);

  lbm_saturate #(
    .BITS(KEPT_BITS)
  ) u_saturate (
    .value (relaxed),
    .result(value)
  );

endmodule
