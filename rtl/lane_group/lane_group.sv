// =============================================================================
// lane_group.sv
// Lane-group partition: hunt, lock, align, FIFO
// =============================================================================
module lane_group #(
  parameter int MARKER_OFFSETS = 32
) (
  input  logic         grp_clk,
  input  logic         grp_rst_n,
  input  logic [127:0] des_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         relock,
  input  logic         fifo_restart,
  output logic [127:0] lane_word,
  output logic [3:0]   lane_marker,
  output logic [3:0]   lane_valid,
  output logic [3:0]   lane_locked,
  output logic [3:0]   lane_dup,
  output logic [19:0]  lane_offset,
  output logic         fifo_error,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         group_clk;
  logic         group_rst_n;
  logic [7:0]   frame_position;
  logic [1:0]   frame_group;
  logic         relock_pulse;
  logic         overflow_drop;
  logic         lane_drop;
  logic [131:0] fifo_data;
  logic [3:0]   locked;
  logic [3:0]   duplicate;
  logic [19:0]  lock_offset;

  // ---------------------------------------------------------------------------
  // Group clock and reset
  // ---------------------------------------------------------------------------
  clock_mux_test u_group_clock_mux (
    .clk_func  (grp_clk),
    .clk_test  (core_clk),
    .test_mode (scan_mode),
    .clk_out   (group_clk)
  );

  reset_sync u_group_reset (
    .clk         (group_clk),
    .rst_async_n (grp_rst_n),
    .rst_sync_n  (group_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Hunt timing and relock
  // ---------------------------------------------------------------------------
  hunt_counter u_hunt_counter (
    .clk            (group_clk),
    .rst_n          (group_rst_n),
    .frame_position (frame_position),
    .frame_group    (frame_group)
  );

  relock_crossing u_relock (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .relock       (relock),
    .group_clk    (group_clk),
    .group_rst_n  (group_rst_n),
    .relock_pulse (relock_pulse)
  );

  assign lane_drop = relock_pulse || overflow_drop;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  for (genvar l = 0; l < 4; l++) begin : gen_lane
    logic [31:0] lane_bits;

    // Deserializer interleave
    for (genvar b = 0; b < 32; b++) begin : gen_bit
      assign lane_bits[b] = des_data[4*b + l];
    end

    lane_channel #(
      .MARKER_OFFSETS (MARKER_OFFSETS)
    ) u_channel (
      .clk            (group_clk),
      .rst_n          (group_rst_n),
      .scan_en        (scan_en),
      .lane_bits      (lane_bits),
      .frame_position (frame_position),
      .frame_group    (frame_group),
      .drop           (lane_drop),
      .fifo_data      (fifo_data[33*l +: 33]),
      .locked         (locked[l]),
      .duplicate      (duplicate[l]),
      .lock_offset    (lock_offset[5*l +: 5])
    );
  end

  // ---------------------------------------------------------------------------
  // FIFO into core_clk
  // ---------------------------------------------------------------------------
  lane_fifo u_fifo (
    .write_clk     (group_clk),
    .write_rst_n   (group_rst_n),
    .write_data    (fifo_data),
    .overflow_drop (overflow_drop),
    .read_clk      (core_clk),
    .read_rst_n    (core_rst_n),
    .restart       (fifo_restart),
    .lane_word     (lane_word),
    .lane_marker   (lane_marker),
    .lane_valid    (lane_valid),
    .fifo_error    (fifo_error),
    .scan_en       (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Status into core_clk
  // ---------------------------------------------------------------------------
  lane_status u_status (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .locked      (locked),
    .duplicate   (duplicate),
    .lock_offset (lock_offset),
    .lane_locked (lane_locked),
    .lane_dup    (lane_dup),
    .lane_offset (lane_offset)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_test_mode_static: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !($past(core_rst_n)) || ($stable(scan_mode)));
  c_test_mode_static: cover property (@(posedge core_clk) disable iff (!core_rst_n)
    $past(core_rst_n));

endmodule
