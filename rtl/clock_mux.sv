module clock_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  // select is static in each mode, so a plain mux cell serves
  sg13g2_mux2_2 u_mux (
    .A0 (clk_functional),
    .A1 (clk_scan),
    .S  (select_scan),
    .X  (clk_out)
  );

endmodule
