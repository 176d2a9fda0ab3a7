// Squarer in carry-save form
module lbm_square_cs #(
  parameter int BITS = 17,
  parameter int WIDTH = 32
) (
  input  logic signed [BITS-1:0] value,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:1]       carry
);

  localparam int MAGNITUDE_BITS = BITS - 1;

  logic                      negative;
  logic [MAGNITUDE_BITS-1:0] magnitude;
  logic [WIDTH-1:0]          wide;
  logic [WIDTH-1:0]          rows [MAGNITUDE_BITS+1];

  // Take the one's complement of a negative value, y = |x| - 1
  assign negative = value[BITS-1];
  assign magnitude = negative ? ~value[MAGNITUDE_BITS-1:0] : value[MAGNITUDE_BITS-1:0];
  assign wide = WIDTH'(magnitude);

  // Fold the symmetric partial products, row i holds y_i y_i and 2 y_i y_j for j > i
  for (genvar position = 0; position < MAGNITUDE_BITS; position++) begin : g_partial
    if (position + 1 < MAGNITUDE_BITS) begin : g_inner
      assign rows[position] = magnitude[position]
          ? ((wide >> (position + 1)) << (2 * position + 2)) | (WIDTH'(1) << (2 * position))
          : '0;
    end else begin : g_top
      assign rows[position] = magnitude[position] ? WIDTH'(1) << (2 * position) : '0;
    end
  end

  // Add 2y + 1 for a negative value, since x^2 = y^2 + 2y + 1
  assign rows[MAGNITUDE_BITS] = negative ? (wide << 1) | WIDTH'(1) : '0;

  lbm_csa_tree #(
    .ROWS (MAGNITUDE_BITS + 1),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

endmodule
