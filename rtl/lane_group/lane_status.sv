// =============================================================================
// lane_status.sv
// Lock, duplicate and offset status in core_clk
// =============================================================================
module lane_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  locked,
  input  logic [3:0]  duplicate,
  input  logic [19:0] lock_offset,
  output logic [3:0]  lane_locked,
  output logic [3:0]  lane_dup,
  output logic [19:0] lane_offset
);

  logic [3:0] locked_last;

  sync_cell #(
    .WIDTH (8)
  ) u_sync (
    .clk (clk),
    .d   ({duplicate, locked}),
    .q   ({lane_dup, lane_locked})
  );

  // The offset is loaded in grp_clk no later than lock rises and is then
  // held, so the synchronized rise qualifies the multi-bit transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_last <= '0;
    end else begin
      locked_last <= lane_locked;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : gen_offset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_offset[5*l +: 5] <= '0;
      end else if (lane_locked[l] && !locked_last[l]) begin
        lane_offset[5*l +: 5] <= lock_offset[5*l +: 5];
      end
    end
  end

endmodule
