// =============================================================================
// lane_marker.sv
// One lane with a marker monitor at its FIFO write
// =============================================================================

module lane_marker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] lane_bits,
  input  logic        drop,
  input  logic        write,
  output logic [4:0]  fault,
  output logic [1:0]  witness,
  output logic [15:0] lane_ok
);

  logic [7:0]  frame_position;
  logic [1:0]  frame_group;
  logic [32:0] fifo_data;
  logic        locked;
  logic        duplicate;
  logic [4:0]  lock_offset;
  logic        anchored;
  logic [11:0] distance;
  logic        late;

  hunt_counter u_hunt_counter (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_position (frame_position),
    .frame_group    (frame_group)
  );

  lane_channel u_channel (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .lane_bits      (lane_bits),
    .frame_position (frame_position),
    .frame_group    (frame_group),
    .drop           (drop),
    .fifo_data      (fifo_data),
    .locked         (locked),
    .duplicate      (duplicate),
    .lock_offset    (lock_offset)
  );

  marker_write_monitor u_monitor (
    .clk          (clk),
    .rst_n        (rst_n),
    .write        (write),
    .marker       (fifo_data[32]),
    .locked       (locked),
    .anchored     (anchored),
    .distance     (distance),
    .late         (late),
    .flag_fault   (fault[0]),
    .period_fault (fault[1]),
    .late_fault   (fault[2]),
    .relock_fault (fault[3]),
    .reset_fault  (fault[4])
  );

  // ---------------------------------------------------------------------------
  // Probes
  // ---------------------------------------------------------------------------
  logic       hunting;
  logic [2:0] fill;
  logic [7:0] hunt_count;
  logic [2:0] miss_count;
  logic [7:0] marker_phase;
  logic       check_phase;
  logic       locked_last;
  logic [8:0] low_count;
  logic [7:0] next_position;

  assign hunting       = u_channel.u_lock.hunting;
  assign fill          = u_channel.u_lock.fill;
  assign hunt_count    = u_channel.u_lock.hunt_count;
  assign miss_count    = u_channel.u_lock.miss_count;
  assign marker_phase  = u_channel.u_lock.marker_phase;
  assign check_phase   = u_channel.u_check.check_phase;
  assign locked_last   = u_monitor.locked_last;
  assign low_count     = u_monitor.low_count;
  assign next_position = frame_position - 8'd1 - marker_phase;

  // ---------------------------------------------------------------------------
  // Witnesses
  // ---------------------------------------------------------------------------
  // A flag in the first locked cycle away from the new frame phase, which the
  // monitor does not anchor on, and a flag that it anchors on
  assign witness[0] = fifo_data[32] && !locked_last && next_position != 8'd0;
  assign witness[1] = fifo_data[32] && locked_last && write;

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------
  always_comb begin
    lane_ok = '1;

    // Hunt and lock
    lane_ok[0] = locked != hunting;
    lane_ok[1] = !hunting || miss_count == '0;
    lane_ok[2] = fill == 3'b000 || fill == 3'b001 || fill == 3'b011 || fill == 3'b111;
    lane_ok[3] = !locked || fill == 3'b000;
    lane_ok[4] = fill[2] || hunt_count == '0;

    // Time unlocked
    lane_ok[5] = low_count <= 9'd256;
    lane_ok[6] = !hunting || low_count == 9'd256 ||
                 low_count >= (fill[2] ? {1'b0, hunt_count} + 9'd3 : {7'd0, fill[1] ? 2'd2 : {1'b0, fill[0]}});

    // Frame phase and miss count against the monitor
    lane_ok[7]  = !(locked && locked_last) || check_phase == (next_position == 8'd0);
    lane_ok[8]  = !anchored || locked_last;
    lane_ok[9]  = !(anchored && locked) || distance[7:0] + 8'd1 == next_position;
    lane_ok[10] = !(anchored && locked) || {1'b0, miss_count} == distance[11:8];
    lane_ok[11] = !(anchored && locked) || distance <= 12'd2047;
  end

endmodule
