// =============================================================================
// reset_sync.sv
// Reset synchronizer, assert and release on clk
// =============================================================================
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic [STAGES-1:0] chain;

  // Raw reset enters only the first D pin
  always_ff @(posedge clk) begin
    chain <= {chain[STAGES-2:0], rst_async_n};
  end

  assign rst_sync_n = chain[STAGES-1];

endmodule
