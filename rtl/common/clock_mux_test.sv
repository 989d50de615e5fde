// =============================================================================
// clock_mux_test.sv
// Test clock mux at a clock root
// =============================================================================
module clock_mux_test (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // The select must be static while either clock runs, because the AND-OR
  // has no glitch protection of its own.
  INVx2_ASAP7_75t_L u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (test_mode_n),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
