// =============================================================================
// marker_write_monitor.sv
// Marker period and lock loss at one lane's FIFO write
// =============================================================================

// The flag in the first locked cycle uses the previous lock's frame phase,
// so the monitor anchors only from the second locked cycle on.
module marker_write_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic        marker,
  input  logic        locked,
  output logic        anchored,
  output logic [11:0] distance,
  output logic        late,
  output logic        flag_fault,
  output logic        period_fault,
  output logic        late_fault,
  output logic        relock_fault,
  output logic        reset_fault
);

  localparam logic [8:0] LOW_MIN = 9'd256;

  logic       clear;
  logic       locked_last = 1'b0;
  logic       late_last   = 1'b0;
  logic       reset_last  = 1'b1;
  logic [8:0] low_count   = 9'd0;

  initial anchored = 1'b0;
  initial distance = '0;

  assign clear = !rst_n || !locked || (anchored && !write);
  assign late  = anchored && !clear && write && !marker && distance == 12'd2047;

  always_ff @(posedge clk) begin
    locked_last <= locked;
    late_last   <= late;
    reset_last  <= !rst_n;
    if (!rst_n || locked) begin
      low_count <= '0;
    end else if (low_count != LOW_MIN) begin
      low_count <= low_count + 9'd1;
    end
    if (clear) begin
      anchored <= 1'b0;
    end else if (write && marker && locked_last) begin
      anchored <= 1'b1;
      distance <= '0;
    end else if (anchored && write) begin
      distance <= distance + 12'd1;
    end
  end

  // Faults
  assign flag_fault   = marker && !locked;
  assign period_fault = anchored && !clear && write && marker && locked_last && distance[7:0] != 8'hff;
  assign late_fault   = late_last && locked;
  assign relock_fault = locked && !locked_last && low_count != LOW_MIN;
  assign reset_fault  = reset_last && locked;

endmodule
