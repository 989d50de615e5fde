// =============================================================================
// thrasher_ed_tb_if.sv
// Design pins and state shared by the bench
// =============================================================================

interface thrasher_ed_tb_if;

  timeunit 1ns;
  timeprecision 1fs;

  import thrasher_ed_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Design ports
  // ---------------------------------------------------------------------------

  logic         clk_a = 1'b0;
  logic         clk_b = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [3:0]   grp_clk = 4'h0;
  logic [3:0]   grp_rst_n = 4'h0;
  logic [127:0] grp_data [GROUPS] = '{default: '0};
  logic [63:0]  cap_data;
  logic         cap_valid;
  logic         cap_ready = 1'b0;
  logic         axi_clk_out;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  axi_lite_if axi (.clk(axi_clk_out));

  // ---------------------------------------------------------------------------
  // Shared state
  // ---------------------------------------------------------------------------

  string        test_name = "";
  real          period_a = 0.88888;
  real          clk_a_start = 0.0;
  real          clk_b_start = 0.0;
  bit           clocks_running = 1'b0;
  bit           failed = 1'b0;

  pattern_set   frames;
  pattern_set   stored;
  error_plan    errors;
  lane_layout   layout;
  count_model   counts;
  capture_model capture;

  // Group clocks
  real          group_ppm [GROUPS] = '{default: 0.0};
  real          group_start [GROUPS] = '{default: 0.0};
  real          group_launch [GROUPS] = '{default: 0.3};
  bit           group_slow [GROUPS] = '{default: 1'b0};
  bit           group_aperture [GROUPS] = '{default: 1'b0};
  bit           group_running [GROUPS] = '{default: 1'b0};
  int           group_skip [GROUPS] = '{default: 0};
  longint       group_count [GROUPS] = '{default: 0};

  // Deserializer bookkeeping per physical lane
  longint       aligned_now [LANES] = '{default: 0};
  real          marker_time [LANES][4] = '{default: '{default: 0.0}};

  // Every register on scan_clk, with the PLL and group clocks stopped
  bit           test_clocking = 1'b0;

  // Rate the bench has asked for, and the source that feeds the core
  bit           rate_slow = 1'b0;
  bit           sink_slow = 1'b0;
  logic [31:0]  control_value = '0;

  // Phases seen on axi_clk_out

  real    axi_rise = -1.0;
  real    axi_fall = -1.0;
  real    shortest_high = 1.0e9;
  real    shortest_low = 1.0e9;
  longint axi_rises = 0;
  int     axi_reset_rises = 0;
  int     core_reset_rises = 0;

  // Capture sink

  int          ready_percent = 100;
  bit          sink_previous_valid = 1'b0;
  bit          sink_previous_ready = 1'b0;
  logic [63:0] sink_previous_data = '0;
  real         capture_unsettled_until = 0.0;
  real         capture_quiet_from = -1.0;
  real         capture_quiet_until = -1.0;
  int          core_reset_cycles = 0;
  bit          capture_known = 1'b0;
  logic [63:0] beat_queue [$];
  longint      beat_words [$];
  longint      beats_total = 0;
  real         last_output_change = -1.0;
  real         shortest_output_gap = 1.0e9;

endinterface
