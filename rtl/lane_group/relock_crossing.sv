// =============================================================================
// relock_crossing.sv
// Relock pulse from core_clk into grp_clk
// =============================================================================
module relock_crossing (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic relock,
  input  logic group_clk,
  input  logic group_rst_n,
  output logic relock_pulse
);

  logic relock_toggle;
  logic relock_toggle_sync;
  logic relock_toggle_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      relock_toggle <= 1'b0;
    end else if (relock) begin
      relock_toggle <= !relock_toggle;
    end
  end

  sync_cell u_sync (
    .clk (group_clk),
    .d   (relock_toggle),
    .q   (relock_toggle_sync)
  );

  // The last level loads through reset, so a reset alone gives no pulse
  always_ff @(posedge group_clk) begin
    relock_toggle_last <= relock_toggle_sync;
  end

  assign relock_pulse = group_rst_n && (relock_toggle_sync != relock_toggle_last);

endmodule
