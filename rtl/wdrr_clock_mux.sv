// Scan clock select at a functional clock's root. select is static in both
// modes, so the mux needs no glitch protection.
module wdrr_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  assign clk_out = select_test ? test_clk : functional_clk;

endmodule
