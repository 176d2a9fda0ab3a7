// Saturate to a 16-bit value
module lbm_saturate #(
  parameter int BITS = 20
) (
  input  logic signed [BITS-1:0] value,
  output logic [15:0]            result
);

  localparam logic signed [BITS-1:0] TOP = BITS'(32767);
  localparam logic signed [BITS-1:0] BOTTOM = -BITS'(32767);

  always_comb begin
    if (value > TOP) begin
      result = 16'h7fff;
    end else if (value < BOTTOM) begin
      result = 16'h8001;
    end else begin
      result = value[15:0];
    end
  end

endmodule
