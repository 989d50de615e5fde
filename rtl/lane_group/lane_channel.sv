// =============================================================================
// lane_channel.sv
// One lane: window, search, lock, aligner
// =============================================================================
module lane_channel #(
  parameter int MARKER_OFFSETS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] lane_bits,
  input  logic [7:0]  frame_position,
  input  logic [1:0]  frame_group,
  input  logic        drop,
  output logic [32:0] fifo_data,
  output logic        locked,
  output logic        duplicate,
  output logic [4:0]  lock_offset
);

  logic [63:0] window;
  logic        hunting;
  logic        found;
  logic        found_multiple;
  logic [4:0]  found_offset;
  logic [3:0]  found_number;
  logic [31:0] aligned_word;
  logic [31:0] aligned_word_delayed;
  logic [3:0]  lock_number;
  logic [7:0]  marker_phase;
  logic        check_phase;
  logic        check_accept;
  logic        marker_flag;

  lane_window u_window (
    .clk       (clk),
    .lane_bits (lane_bits),
    .window    (window)
  );

  marker_search #(
    .MARKER_OFFSETS (MARKER_OFFSETS)
  ) u_search (
    .clk            (clk),
    .hunting        (hunting),
    .scan_en        (scan_en),
    .window         (window),
    .frame_group    (frame_group),
    .found          (found),
    .found_multiple (found_multiple),
    .found_offset   (found_offset),
    .found_number   (found_number)
  );

  bit_aligner u_aligner (
    .clk                  (clk),
    .window               (window),
    .offset               (lock_offset),
    .aligned_word         (aligned_word),
    .aligned_word_delayed (aligned_word_delayed)
  );

  marker_check u_check (
    .clk            (clk),
    .aligned_word   (aligned_word),
    .lock_number    (lock_number),
    .marker_phase   (marker_phase),
    .frame_position (frame_position),
    .check_phase    (check_phase),
    .check_accept   (check_accept)
  );

  lane_lock #(
    .MARKER_OFFSETS (MARKER_OFFSETS)
  ) u_lock (
    .clk            (clk),
    .rst_n          (rst_n),
    .drop           (drop),
    .frame_position (frame_position),
    .found          (found),
    .found_multiple (found_multiple),
    .found_offset   (found_offset),
    .found_number   (found_number),
    .check_phase    (check_phase),
    .check_accept   (check_accept),
    .hunting        (hunting),
    .locked         (locked),
    .duplicate      (duplicate),
    .lock_offset    (lock_offset),
    .lock_number    (lock_number),
    .marker_phase   (marker_phase),
    .marker_flag    (marker_flag)
  );

  assign fifo_data = {marker_flag, aligned_word_delayed};

endmodule
