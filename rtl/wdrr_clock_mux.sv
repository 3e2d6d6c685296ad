// Scan clock select at a functional clock's root. select_test is static in
// both modes. The mux is built from kit cells so that synthesis cannot add a
// consensus term, which would keep an arc from the unselected clock through
// the mux under case analysis.
module wdrr_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (select_functional),
    .A2 (functional_clk),
    .B1 (select_test),
    .B2 (test_clk),
    .Y  (clk_out)
  );

endmodule
