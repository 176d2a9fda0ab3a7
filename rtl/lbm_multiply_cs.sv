// Multiplier in carry-save form
module lbm_multiply_cs #(
  parameter int FACTOR_BITS = 16,
  parameter int OPERAND_BITS = 19,
  parameter int WIDTH = 36
) (
  input  logic [FACTOR_BITS-1:0]         factor,
  input  logic signed [OPERAND_BITS-1:0] operand,
  input  logic [WIDTH-1:0]               addend,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:1]               carry
);

  // Each signed partial product enters with its sign bit inverted, and one constant
  // row subtracts the 2^(OPERAND_BITS-1) offsets, so no row is sign-extended
  function automatic logic [WIDTH-1:0] sign_offsets();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int position = 0; position < FACTOR_BITS; position++) begin
      total = total - (WIDTH'(1) << (OPERAND_BITS - 1 + position));
    end
    return total;
  endfunction

  logic [WIDTH-1:0] rows [FACTOR_BITS+2];

  for (genvar position = 0; position < FACTOR_BITS; position++) begin : g_partial
    logic [OPERAND_BITS-1:0] partial;
    assign partial = {~(factor[position] & operand[OPERAND_BITS-1]),
                      {(OPERAND_BITS - 1){factor[position]}} & operand[OPERAND_BITS-2:0]};
    assign rows[position] = WIDTH'(partial) << position;
  end

  assign rows[FACTOR_BITS] = addend;
  assign rows[FACTOR_BITS+1] = sign_offsets();

  lbm_csa_tree #(
    .ROWS (FACTOR_BITS + 2),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

endmodule
