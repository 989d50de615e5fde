// =============================================================================
// fifo_marker.sv
// FIFO read side with port monitors
// =============================================================================

module fifo_marker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic [131:0] write_data,
  output logic [3:0]   lane_valid,
  output logic [3:0]   lane_marker,
  output logic         fifo_error,
  output logic [3:0]   stream_gap
);

  logic [127:0] lane_word;
  logic         overflow_drop;

  // One clock serves both sides, because the proof cuts the read side's
  // views of the write side and the entries to free values.
  lane_fifo u_fifo (
    .write_clk     (clk),
    .write_rst_n   (rst_n),
    .write_data    (write_data),
    .overflow_drop (overflow_drop),
    .read_clk      (clk),
    .read_rst_n    (rst_n),
    .restart       (restart),
    .lane_word     (lane_word),
    .lane_marker   (lane_marker),
    .lane_valid    (lane_valid),
    .fifo_error    (fifo_error),
    .scan_en       (1'b0)
  );

  for (genvar l = 0; l < 4; l++) begin : lane
    marker_monitor u_monitor (
      .clk          (clk),
      .rst_n        (rst_n),
      .restart      (restart),
      .valid        (lane_valid[l]),
      .marker       (lane_marker[l]),
      .locked       (1'b1),
      .error        (fifo_error),
      .anchored     (),
      .distance     (),
      .period_fault (),
      .late_lock    (),
      .stream_gap   (stream_gap[l])
    );
  end

endmodule
