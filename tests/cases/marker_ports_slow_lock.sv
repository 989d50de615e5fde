// =============================================================================
// marker_ports_slow_lock.sv
// Port monitors that see the lock status eight cycles late
// =============================================================================

// Damaged copy of the port check for its self-test. The lock status reaches
// the port a few cycles ahead of the eighth missing marker's word, the FIFO's
// 4 to 5 words less the synchronizer's 2 or 3 cycles, so a monitor that sees
// it eight cycles late must report that word.
module marker_port_check (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       fifo_restart,
  input logic [3:0] lane_valid,
  input logic [3:0] lane_marker,
  input logic [3:0] lane_locked,
  input logic       fifo_error
);

  logic [3:0] period_fault;
  logic [3:0] late_lock;
  logic [3:0] stream_gap;
  logic [3:0] locked_late [8];
  int         faults = 0;

  always_ff @(posedge core_clk) begin
    locked_late[0] <= lane_locked;
    for (int s = 1; s < 8; s++)
      locked_late[s] <= locked_late[s-1];
  end

  for (genvar l = 0; l < 4; l++) begin : lane
    marker_monitor u_monitor (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .restart      (fifo_restart),
      .valid        (lane_valid[l]),
      .marker       (lane_marker[l]),
      .locked       (locked_late[7][l]),
      .error        (fifo_error),
      .anchored     (),
      .distance     (),
      .period_fault (period_fault[l]),
      .late_lock    (late_lock[l]),
      .stream_gap   (stream_gap[l])
    );
  end

  always @(posedge core_clk) begin
    if (core_rst_n && |{period_fault, late_lock, stream_gap}) begin
      faults++;
      $display("MARKER PORT FAULT %m period %b late %b gap %b at %0t", period_fault, late_lock, stream_gap, $time);
    end
  end

  final $display("MARKER PORT %m faults %0d anchored 0 seven 0", faults);

endmodule

bind lane_group marker_port_check u_marker_port_check (
  .core_clk     (core_clk),
  .core_rst_n   (core_rst_n),
  .fifo_restart (fifo_restart),
  .lane_valid   (lane_valid),
  .lane_marker  (lane_marker),
  .lane_locked  (lane_locked),
  .fifo_error   (fifo_error)
);
