// Functional or scan clock select
module lbm_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic select_scan,
  output logic clk_out
);

  assign clk_out = select_scan ? scan_clk : functional_clk;

endmodule
