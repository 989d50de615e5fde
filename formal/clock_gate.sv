// =============================================================================
// clock_gate.sv
// Formal model of the integrated clock gate
// =============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latch;

  // Enable latch, transparent while the clock is low
  always_latch begin
    if (!clk)
      enable_latch = enable | test_enable;
  end

  assign gated_clk = clk & enable_latch;

endmodule
