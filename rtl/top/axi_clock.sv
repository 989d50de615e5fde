// =============================================================================
// axi_clock.sv
// Half-rate AXI clock gated from the core clock
// =============================================================================

module axi_clock (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic axi_clk
);

  logic divider;
  logic reset_delayed_n;

  // The divider is cleared in the first reset cycle alone and keeps toggling
  // through the rest of the reset, so that the AXI domain is clocked while
  // its own logic is reset
  always_ff @(posedge core_clk) begin
    reset_delayed_n <= rst_n;
    if (!rst_n && reset_delayed_n)
      divider <= 1'b0;
    else
      divider <= !divider;
  end

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (divider),
    .test_enable (scan_mode),
    .gated_clk   (axi_clk)
  );

endmodule
