// =============================================================================
// port_check.sv
// Marker monitors bound to every partition's core-side ports
// =============================================================================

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
  logic [3:0] seven_missing;
  logic [3:0] seven_missing_last = '0;
  int         faults   = 0;
  int         anchored = 0;
  int         sevens   = 0;

  for (genvar l = 0; l < 4; l++) begin : lane
    marker_monitor u_monitor (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .restart      (fifo_restart),
      .valid        (lane_valid[l]),
      .marker       (lane_marker[l]),
      .locked       (lane_locked[l]),
      .error        (fifo_error),
      .anchored     (),
      .distance     (),
      .period_fault (period_fault[l]),
      .late_lock    (late_lock[l]),
      .stream_gap   (stream_gap[l])
    );

    // Seven markers missing in a row with the lock still up, so that the
    // eighth one puts the lock rule at stake
    assign seven_missing[l] = u_monitor.anchored && u_monitor.distance >= 12'd1792;
  end

  // Port rules, and how often the monitors were anchored and saw seven misses
  always @(posedge core_clk) begin
    seven_missing_last <= seven_missing;
    if (core_rst_n) begin
      if (|{period_fault, late_lock, stream_gap}) begin
        faults++;
        $display("MARKER PORT FAULT %m period %b late %b gap %b at %0t", period_fault, late_lock, stream_gap, $time);
      end
      if (|{lane[3].u_monitor.anchored, lane[2].u_monitor.anchored, lane[1].u_monitor.anchored,
            lane[0].u_monitor.anchored})
        anchored++;
      for (int l = 0; l < 4; l++)
        if (seven_missing[l] && !seven_missing_last[l])
          sevens++;
    end
  end

  final $display("MARKER PORT %m faults %0d anchored %0d seven %0d", faults, anchored, sevens);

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
