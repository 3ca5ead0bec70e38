// Clock root mux that selects the scan clock in test mode.
module minerva_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk
);

  sg13g2_mux2_1 u_mux (
    .A0 (functional_clk),
    .A1 (test_clk),
    .S  (select_test),
    .X  (clk)
  );

endmodule
