// =============================================================================
// clock_or.sv
// OR of two gated clocks
// =============================================================================
module clock_or (
  input  logic clk_first,
  input  logic clk_second,
  output logic clk_out
);

  OR2x2_ASAP7_75t_L u_or (
    .A (clk_first),
    .B (clk_second),
    .Y (clk_out)
  );

endmodule
