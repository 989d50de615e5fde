// =============================================================================
// marker_lock_path.sv
// Lock status from the partition ports into the alignment unit
// =============================================================================

module marker_lock_path (
  input  logic        clk,
  input  logic [15:0] port_locked,
  output logic [15:0] lane_locked
);

  assign lane_locked = port_locked;

endmodule
