// Test clock multiplexer

module pcm_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // Build from kit cells so that synthesis keeps one fixed clock path.
  // The select is static in each mode, so no glitch-free switch is needed.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (select_test),
    .B1 (clk_functional),
    .B2 (select_functional),
    .Y  (clk_out)
  );

endmodule
