// =============================================================================
// thrasher_ed.sv
// Thrasher-ED top level: partitions, alignment, control
// =============================================================================

module thrasher_ed (
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         core_rst_n,

  input  logic         grp0_clk,
  input  logic         grp0_rst_n,
  input  logic [127:0] grp0_data,
  input  logic         grp1_clk,
  input  logic         grp1_rst_n,
  input  logic [127:0] grp1_data,
  input  logic         grp2_clk,
  input  logic         grp2_rst_n,
  input  logic [127:0] grp2_data,
  input  logic         grp3_clk,
  input  logic         grp3_rst_n,
  input  logic [127:0] grp3_data,

  output logic [63:0]  cap_data,
  output logic         cap_valid,
  input  logic         cap_ready,

  output logic         axi_clk_out,
  input  logic         axi_rst_n,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [15:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------
  logic         core_clk;
  logic         axi_clk;
  logic         core_reset_early_n;
  logic         core_reset_n;
  logic         axi_reset_n;

  logic         select_slow;
  logic         clock_slow;

  logic [511:0] lane_word;
  logic [15:0]  lane_marker;
  logic [15:0]  lane_valid;
  logic [15:0]  lane_locked;
  logic [15:0]  lane_dup;
  logic [79:0]  lane_offset;
  logic [3:0]   fifo_error;
  logic [15:0]  group_scan_out;

  logic         group_relock;
  logic         fifo_restart;
  logic [7:0]   pat_addr;
  logic         pat_read;
  logic         cmp_valid;
  logic [511:0] cmp_word;
  logic [27:0]  cmp_index;
  logic         comparing;
  logic         realign_start;
  logic         lane_map_error;
  logic [63:0]  lane_number;
  logic [79:0]  lane_delay;

  logic         request;
  logic         request_write;
  logic [15:2]  request_address;
  logic [31:0]  request_wdata;
  logic [3:0]   request_wstrb;
  logic         response;
  logic [1:0]   response_code;
  logic [31:0]  response_rdata;

  logic         enable;
  logic         snapshot;
  logic         clear;
  logic         relock_request;
  logic         rate_write;
  logic         rate_value;
  logic         rate_slow;
  logic         rate_busy;
  logic         count_freeze;
  logic         hold;
  logic         relock_cmd;

  logic         pattern_request;
  logic         pattern_write;
  logic [3:0]   pattern_lane;
  logic [7:0]   pattern_word;
  logic [31:0]  pattern_wdata;
  logic [3:0]   pattern_wstrb;
  logic         pattern_done;
  logic [31:0]  pattern_rdata;
  logic [511:0] pattern_data;

  logic         error_valid;
  logic [511:0] error_mask;
  logic [255:0] error_partial;
  logic [15:0]  lane_error;
  logic [11:0]  errored_quad;
  logic [27:0]  error_index;
  logic [4:0]   dropped_increment;
  logic         saturated;
  logic [511:0] error_snapshot;
  logic [47:0]  bit_snapshot;
  logic [31:0]  dropped_snapshot;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  clock_control u_clock_control (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .core_rst_n  (core_rst_n),
    .select_slow (select_slow),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .core_clk    (core_clk),
    .clock_slow  (clock_slow)
  );

  axi_clock u_axi_clock (
    .core_clk  (core_clk),
    .rst_n     (core_reset_early_n),
    .scan_mode (scan_mode),
    .axi_clk   (axi_clk)
  );

  assign axi_clk_out = axi_clk;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // The core logic enters and leaves reset 8 core cycles after the early
  // copy, so the AXI slave can close its ports and answer every accepted
  // access before the logic behind them is reset
  reset_sync #(.STAGES(2)) u_core_reset_early (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .rst_sync_n  (core_reset_early_n)
  );

  reset_sync #(.STAGES(10)) u_core_reset (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .rst_sync_n  (core_reset_n)
  );

  reset_sync u_axi_reset (
    .clk         (axi_clk),
    .rst_async_n (axi_rst_n),
    .rst_sync_n  (axi_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Lane-group partitions
  // ---------------------------------------------------------------------------
  lane_group u_group0 (
    .grp_clk      (grp0_clk),
    .grp_rst_n    (grp0_rst_n),
    .des_data     (grp0_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .relock       (group_relock),
    .fifo_restart (fifo_restart),
    .lane_word    (lane_word[127:0]),
    .lane_marker  (lane_marker[3:0]),
    .lane_valid   (lane_valid[3:0]),
    .lane_locked  (lane_locked[3:0]),
    .lane_dup     (lane_dup[3:0]),
    .lane_offset  (lane_offset[19:0]),
    .fifo_error   (fifo_error[0]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (group_scan_out[3:0])
  );

  lane_group u_group1 (
    .grp_clk      (grp1_clk),
    .grp_rst_n    (grp1_rst_n),
    .des_data     (grp1_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .relock       (group_relock),
    .fifo_restart (fifo_restart),
    .lane_word    (lane_word[255:128]),
    .lane_marker  (lane_marker[7:4]),
    .lane_valid   (lane_valid[7:4]),
    .lane_locked  (lane_locked[7:4]),
    .lane_dup     (lane_dup[7:4]),
    .lane_offset  (lane_offset[39:20]),
    .fifo_error   (fifo_error[1]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (group_scan_out[7:4])
  );

  lane_group u_group2 (
    .grp_clk      (grp2_clk),
    .grp_rst_n    (grp2_rst_n),
    .des_data     (grp2_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .relock       (group_relock),
    .fifo_restart (fifo_restart),
    .lane_word    (lane_word[383:256]),
    .lane_marker  (lane_marker[11:8]),
    .lane_valid   (lane_valid[11:8]),
    .lane_locked  (lane_locked[11:8]),
    .lane_dup     (lane_dup[11:8]),
    .lane_offset  (lane_offset[59:40]),
    .fifo_error   (fifo_error[2]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (group_scan_out[11:8])
  );

  lane_group u_group3 (
    .grp_clk      (grp3_clk),
    .grp_rst_n    (grp3_rst_n),
    .des_data     (grp3_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .relock       (group_relock),
    .fifo_restart (fifo_restart),
    .lane_word    (lane_word[511:384]),
    .lane_marker  (lane_marker[15:12]),
    .lane_valid   (lane_valid[15:12]),
    .lane_locked  (lane_locked[15:12]),
    .lane_dup     (lane_dup[15:12]),
    .lane_offset  (lane_offset[79:60]),
    .fifo_error   (fifo_error[3]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (group_scan_out[15:12])
  );

  // ---------------------------------------------------------------------------
  // Deskew, correlator and crossbar
  // ---------------------------------------------------------------------------
  deskew_align u_align (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .hold           (hold),
    .relock_cmd     (relock_cmd),
    .lane_word      (lane_word),
    .lane_marker    (lane_marker),
    .lane_valid     (lane_valid),
    .lane_locked    (lane_locked),
    .fifo_error     (fifo_error),
    .group_relock   (group_relock),
    .fifo_restart   (fifo_restart),
    .pat_addr       (pat_addr),
    .pat_read       (pat_read),
    .cmp_valid      (cmp_valid),
    .cmp_word       (cmp_word),
    .cmp_index      (cmp_index),
    .comparing      (comparing),
    .realign_start  (realign_start),
    .lane_map_error (lane_map_error),
    .lane_number    (lane_number),
    .lane_delay     (lane_delay)
  );

  // ---------------------------------------------------------------------------
  // Compare, counts and capture
  // ---------------------------------------------------------------------------
  pattern_memory u_pattern_memory (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .comparing       (comparing),
    .compare_address (pat_addr),
    .compare_read    (pat_read),
    .pattern_data    (pattern_data),
    .access_request  (pattern_request),
    .access_write    (pattern_write),
    .access_lane     (pattern_lane),
    .access_word     (pattern_word),
    .access_wdata    (pattern_wdata),
    .access_wstrb    (pattern_wstrb),
    .access_done     (pattern_done),
    .access_rdata    (pattern_rdata)
  );

  error_compare u_error_compare (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .compare_valid (cmp_valid),
    .compare_word  (cmp_word),
    .compare_index (cmp_index),
    .pattern_data  (pattern_data),
    .error_valid   (error_valid),
    .error_mask    (error_mask),
    .error_partial (error_partial),
    .lane_error    (lane_error),
    .errored_quad  (errored_quad),
    .error_index   (error_index)
  );

  count_bank u_count_bank (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .count_valid       (error_valid),
    .freeze            (count_freeze),
    .error_partial     (error_partial),
    .dropped_increment (dropped_increment),
    .snapshot          (snapshot),
    .clear             (clear),
    .saturated         (saturated),
    .error_snapshot    (error_snapshot),
    .bit_snapshot      (bit_snapshot),
    .dropped_snapshot  (dropped_snapshot)
  );

  capture_stream u_capture_stream (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .freeze            (count_freeze),
    .flush             (rate_write),
    .lane_error        (lane_error),
    .errored_quad      (errored_quad),
    .error_mask        (error_mask),
    .error_index       (error_index),
    .dropped_increment (dropped_increment),
    .cap_data          (cap_data),
    .cap_valid         (cap_valid),
    .cap_ready         (cap_ready)
  );

  // ---------------------------------------------------------------------------
  // Registers and rate change
  // ---------------------------------------------------------------------------
  axi_slave u_axi_slave (
    .clk                (axi_clk),
    .rst_n              (axi_reset_n),
    .core_reset_early_n (core_reset_early_n),
    .core_reset_n       (core_reset_n),
    .axi_awaddr         (axi_awaddr),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_wstrb      (request_wstrb),
    .response           (response),
    .response_code      (response_code),
    .response_rdata     (response_rdata)
  );

  register_file u_register_file (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .reset_early_n    (core_reset_early_n),
    .scan_en          (scan_en),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .request_wstrb    (request_wstrb),
    .response         (response),
    .response_code    (response_code),
    .response_rdata   (response_rdata),
    .enable           (enable),
    .snapshot         (snapshot),
    .clear            (clear),
    .relock_request   (relock_request),
    .rate_write       (rate_write),
    .rate_value       (rate_value),
    .rate_slow        (rate_slow),
    .rate_busy        (rate_busy),
    .clock_slow       (clock_slow),
    .comparing        (comparing),
    .saturated        (saturated),
    .lane_map_error   (lane_map_error),
    .realign_start    (realign_start),
    .lane_locked      (lane_locked),
    .lane_dup         (lane_dup),
    .lane_number      (lane_number),
    .lane_offset      (lane_offset),
    .lane_delay       (lane_delay),
    .error_snapshot   (error_snapshot),
    .bit_snapshot     (bit_snapshot),
    .dropped_snapshot (dropped_snapshot),
    .pattern_request  (pattern_request),
    .pattern_write    (pattern_write),
    .pattern_lane     (pattern_lane),
    .pattern_word     (pattern_word),
    .pattern_wdata    (pattern_wdata),
    .pattern_wstrb    (pattern_wstrb),
    .pattern_done     (pattern_done),
    .pattern_rdata    (pattern_rdata)
  );

  rate_control u_rate_control (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .enable         (enable),
    .rate_write     (rate_write),
    .rate_value     (rate_value),
    .relock_request (relock_request),
    .clock_slow     (clock_slow),
    .rate_slow      (rate_slow),
    .select_slow    (select_slow),
    .rate_busy      (rate_busy),
    .count_freeze   (count_freeze),
    .hold           (hold),
    .relock_cmd     (relock_cmd)
  );

endmodule
