// =============================================================================
// marker_slow_lock.sv
// Lock status held back four core cycles
// =============================================================================

// Damaged lock path for the realignment proof's self-test. Four cycles is one
// more than the margin between a lane's lock loss and its eighth missing flag
// at the crossbar output, so the proof must fail.
module marker_lock_path (
  input  logic        clk,
  input  logic [15:0] port_locked,
  output logic [15:0] lane_locked
);

  logic [15:0] delayed [4];

  always_ff @(posedge clk) begin
    delayed[0] <= port_locked;
    for (int s = 1; s < 4; s++) begin
      delayed[s] <= delayed[s-1];
    end
  end

  assign lane_locked = delayed[3];

endmodule
