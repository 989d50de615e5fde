// =============================================================================
// marker_monitor.sv
// Marker period and lock loss at one lane's port
// =============================================================================

// The monitor anchors only once a FIFO restart has come with the lane locked,
// because the flag in a lane's first locked cycle still uses the previous
// lock's frame phase, and the restart discards that word.
module marker_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        valid,
  input  logic        marker,
  input  logic        locked,
  input  logic        error,
  output logic        anchored,
  output logic [11:0] distance,
  output logic        period_fault,
  output logic        late_lock,
  output logic        stream_gap
);

  logic valid_last   = 1'b0;
  logic restart_last = 1'b0;
  logic reset_last   = 1'b1;
  logic trusted      = 1'b0;
  logic clear;

  initial anchored = 1'b0;
  initial distance = '0;

  assign clear = !rst_n || restart || !locked || error || (anchored && !valid);

  always_ff @(posedge clk) begin
    valid_last   <= valid;
    restart_last <= restart;
    reset_last   <= !rst_n;
    trusted      <= rst_n && locked && (trusted || restart);
    if (clear) begin
      anchored <= 1'b0;
    end else if (valid && marker && trusted) begin
      anchored <= 1'b1;
      distance <= '0;
    end else if (anchored && valid) begin
      distance <= distance + 12'd1;
    end
  end

  // Faults
  assign period_fault = anchored && !clear && valid && marker && distance[7:0] != 8'hff;
  assign late_lock    = anchored && !clear && valid && !marker && distance == 12'd2047;
  assign stream_gap   = valid_last && !valid && rst_n && !reset_last && !restart_last && !error;

endmodule
