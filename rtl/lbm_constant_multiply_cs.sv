// Constant multiplier in carry-save form
module lbm_constant_multiply_cs #(
  parameter int CONSTANT = 3,
  parameter int OPERAND_BITS = 16,
  parameter bit SIGNED = 1'b1,
  parameter int WIDTH = 32
) (
  input  logic [OPERAND_BITS-1:0] operand,
  input  logic [WIDTH-1:0]        addend,
  output logic [WIDTH-1:0]        sum,
  output logic [WIDTH-1:1]        carry
);

  function automatic int set_bits();
    int count;
    count = 0;
    for (int position = 0; position < 32; position++) begin
      if (((CONSTANT >> position) & 1) == 1) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int set_bit_position(input int index);
    int count;
    count = 0;
    for (int position = 0; position < 32; position++) begin
      if (((CONSTANT >> position) & 1) == 1) begin
        if (count == index) begin
          return position;
        end
        count++;
      end
    end
    return 0;
  endfunction

  localparam int TERMS = set_bits();

  // Enter a signed operand with its sign bit inverted and subtract the offsets in one row
  function automatic logic [WIDTH-1:0] sign_offsets();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int term = 0; term < TERMS; term++) begin
      total = total - (WIDTH'(1) << (OPERAND_BITS - 1 + set_bit_position(term)));
    end
    return total;
  endfunction

  localparam int ROWS = SIGNED ? TERMS + 2 : TERMS + 1;

  logic [OPERAND_BITS-1:0] biased;
  logic [WIDTH-1:0]        rows [ROWS];

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    assign rows[term] = WIDTH'(biased) << set_bit_position(term);
  end

  assign rows[TERMS] = addend;

  if (SIGNED) begin : g_signed
    assign biased = {~operand[OPERAND_BITS-1], operand[OPERAND_BITS-2:0]};
    assign rows[TERMS+1] = sign_offsets();
  end else begin : g_unsigned
    assign biased = operand;
  end

  lbm_csa_tree #(
    .ROWS (ROWS),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

endmodule
