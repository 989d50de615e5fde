// =============================================================================
// deskew_align.sv
// Deskew buffers, correlator, alignment control, lane crossbar
// =============================================================================

module deskew_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         relock_cmd,
  input  logic [511:0] lane_word,
  input  logic [15:0]  lane_marker,
  input  logic [15:0]  lane_valid,
  input  logic [15:0]  lane_locked,
  input  logic [3:0]   fifo_error,
  output logic         group_relock,
  output logic         fifo_restart,
  output logic [7:0]   pat_addr,
  output logic         pat_read,
  output logic         cmp_valid,
  output logic [511:0] cmp_word,
  output logic [27:0]  cmp_index,
  output logic         comparing,
  output logic         realign_start,
  output logic         lane_map_error,
  output logic [63:0]  lane_number,
  output logic [79:0]  lane_delay
);

  logic [127:0] lane_low;
  logic [19:0]  write_address;
  logic [79:0]  marker_address;
  logic [527:0] read_data;
  logic [15:0]  cmp_flag;
  logic         measure_arm;
  logic         measure_retry;
  logic         measure_map_error;
  logic         read_start;
  logic         read_enable;
  logic         select_write;
  logic [3:0]   select_logical;
  logic [3:0]   select_physical;

  // Lane number and its complement, low byte of the marker
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      lane_low[8*p +: 8] = lane_word[32*p +: 8];
    end
  end

  deskew_buffer u_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_word      (lane_word),
    .lane_marker    (lane_marker),
    .lane_valid     (lane_valid),
    .read_start     (read_start),
    .read_enable    (read_enable),
    .marker_address (marker_address),
    .write_address  (write_address),
    .read_data      (read_data)
  );

  correlator u_correlator (
    .clk               (clk),
    .rst_n             (rst_n),
    .arm               (measure_arm),
    .lane_low          (lane_low),
    .lane_marker       (lane_marker),
    .lane_valid        (lane_valid),
    .write_address     (write_address),
    .measure_retry     (measure_retry),
    .measure_map_error (measure_map_error),
    .read_start        (read_start),
    .select_write      (select_write),
    .select_logical    (select_logical),
    .select_physical   (select_physical),
    .marker_address    (marker_address),
    .lane_number       (lane_number),
    .lane_delay        (lane_delay)
  );

  align_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .hold              (hold),
    .relock_cmd        (relock_cmd),
    .lane_valid        (lane_valid),
    .lane_locked       (lane_locked),
    .fifo_error        (fifo_error),
    .measure_retry     (measure_retry),
    .measure_map_error (measure_map_error),
    .read_start        (read_start),
    .cmp_flag          (cmp_flag),
    .measure_arm       (measure_arm),
    .read_enable       (read_enable),
    .group_relock      (group_relock),
    .fifo_restart      (fifo_restart),
    .pat_addr          (pat_addr),
    .pat_read          (pat_read),
    .cmp_valid         (cmp_valid),
    .cmp_index         (cmp_index),
    .comparing         (comparing),
    .realign_start     (realign_start),
    .lane_map_error    (lane_map_error)
  );

  lane_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .comparing       (comparing),
    .select_write    (select_write),
    .select_logical  (select_logical),
    .select_physical (select_physical),
    .read_data       (read_data),
    .cmp_word        (cmp_word),
    .cmp_flag        (cmp_flag)
  );

endmodule
