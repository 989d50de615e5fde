// =============================================================================
// count_bank_props.sv
// Count, saturation and snapshot properties of count_bank
// =============================================================================

module count_bank_props (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         count_valid,
  input logic         freeze,
  input logic [255:0] error_partial,
  input logic [4:0]   dropped_increment,
  input logic         snapshot,
  input logic         clear,
  input logic         saturated,
  input logic [511:0] error_snapshot,
  input logic [47:0]  bit_snapshot,
  input logic [31:0]  dropped_snapshot,
  input logic [31:0]  error_count [16],
  input logic [47:0]  bit_count,
  input logic [31:0]  dropped_count,
  input logic         bit_last
);

  localparam logic [47:0] BIT_MAX   = 48'hFFFF_FFFF_FFFF;
  localparam logic [47:0] BIT_LIMIT = BIT_MAX - 48'd512;
  localparam logic [31:0] COUNT_MAX = 32'hFFFF_FFFF;

  // ---------------------------------------------------------------------------
  // Reference behaviour
  // ---------------------------------------------------------------------------
  logic         started = 1'b0;
  logic         reset_seen = 1'b0;
  logic         checking;
  logic         running;
  logic         counting;
  logic         saturating;
  logic         adding;
  logic         holding;
  logic [511:0] error_live;
  logic [32:0]  lane_increment [16];
  logic [32:0]  error_expected [16];
  logic [32:0]  dropped_expected;

  // Initialised, unlike the $past samples, so that no check or cover can
  // use an unknown sample from before the first clock edge
  always_ff @(posedge clk) begin
    started    <= 1'b1;
    reset_seen <= !rst_n;
  end

  assign checking   = rst_n && started;
  assign running    = rst_n && !clear;
  assign counting   = running && count_valid && !freeze && !saturated;
  assign saturating = counting && bit_count > BIT_LIMIT;
  assign adding     = counting && bit_count <= BIT_LIMIT;
  assign holding    = running && !(count_valid && !freeze);

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      error_live[32*l +: 32] = error_count[l];
      lane_increment[l] = 33'(error_partial[16*l +: 4])
                        + 33'(error_partial[16*l + 4 +: 4])
                        + 33'(error_partial[16*l + 8 +: 4])
                        + 33'(error_partial[16*l + 12 +: 4]);
      error_expected[l] = 33'(error_count[l]) + lane_increment[l];
    end
    dropped_expected = 33'(dropped_count) + 33'(dropped_increment);
  end

  // ---------------------------------------------------------------------------
  // Environment
  // ---------------------------------------------------------------------------
  // Shift is the only use of scan_en, and there every flop loads its scan
  // input, so the functional next state is left unchecked with scan_en high
  env_functional: assume property (@(posedge clk) !scan_en);

  formal_clock u_clock (
    .clk   (clk),
    .rst_n (rst_n)
  );

`ifdef ANY_START
  // Start from any state that satisfies the bit count invariants below, so
  // that carries and saturation are reached within a few cycles
  env_start_range:    assume property (@(posedge clk) bit_count[8:0] == '0 || bit_count == BIT_MAX);
  env_start_flag:     assume property (@(posedge clk) !saturated || bit_count == BIT_MAX);
  env_start_snapshot: assume property (@(posedge clk) bit_snapshot[8:0] == '0 || bit_snapshot == BIT_MAX);
  env_start_last:     assume property (@(posedge clk) bit_last == &bit_count[47:9]);
`endif

  // ---------------------------------------------------------------------------
  // Carry
  // ---------------------------------------------------------------------------
  // Each cover is taken in the cycle that its assertion samples with $past
  for (genvar l = 0; l < 16; l++) begin : lane
    a_error_add: assert property (@(posedge clk) disable iff (!checking)
      $past(adding) -> error_count[l] == ($past(error_expected[l][32]) ? COUNT_MAX : $past(error_expected[l][31:0])));
    c_error_add: cover property (@(posedge clk) disable iff (!checking)
      adding && lane_increment[l] != '0);

    a_error_stop: assert property (@(posedge clk) disable iff (!checking)
      $past(adding && error_expected[l][32]) -> error_count[l] == COUNT_MAX);
    c_error_stop: cover property (@(posedge clk) disable iff (!checking)
      adding && error_expected[l][32]);
  end

  a_bit_add: assert property (@(posedge clk) disable iff (!checking)
    $past(adding) -> bit_count == $past(bit_count) + 48'd512);
  c_bit_add: cover property (@(posedge clk) disable iff (!checking)
    adding);

  a_bit_carry: assert property (@(posedge clk) disable iff (!checking)
    $past(adding && bit_count[31:0] == 32'hFFFF_FE00) -> bit_count[31:0] == '0 && bit_count[47:32] == $past(bit_count[47:32]) + 16'd1);
  c_bit_carry: cover property (@(posedge clk) disable iff (!checking)
    adding && bit_count[31:0] == 32'hFFFF_FE00);

  a_dropped_add: assert property (@(posedge clk) disable iff (!checking)
    $past(adding) -> dropped_count == ($past(dropped_expected[32]) ? COUNT_MAX : $past(dropped_expected[31:0])));
  c_dropped_add: cover property (@(posedge clk) disable iff (!checking)
    adding && dropped_increment != '0);

  a_dropped_stop: assert property (@(posedge clk) disable iff (!checking)
    $past(adding && dropped_expected[32]) -> dropped_count == COUNT_MAX);
  c_dropped_stop: cover property (@(posedge clk) disable iff (!checking)
    adding && dropped_expected[32]);

  // ---------------------------------------------------------------------------
  // Saturation
  // ---------------------------------------------------------------------------
  a_saturate: assert property (@(posedge clk) disable iff (!checking)
    $past(saturating) -> bit_count == BIT_MAX && saturated && error_live == $past(error_live) && dropped_count == $past(dropped_count));
  c_saturate: cover property (@(posedge clk) disable iff (!checking)
    saturating);

  a_saturated_hold: assert property (@(posedge clk) disable iff (!checking)
    $past(running && saturated) -> saturated && error_live == $past(error_live) && bit_count == $past(bit_count) && dropped_count == $past(dropped_count));
  c_saturated_hold: cover property (@(posedge clk) disable iff (!checking)
    running && saturated && count_valid && !freeze);

  a_saturated_value: assert property (@(posedge clk) disable iff (!checking)
    saturated -> bit_count == BIT_MAX);
  c_saturated_value: cover property (@(posedge clk) disable iff (!checking)
    saturated);

  // The 48-bit width bounds the count itself, and the count moves in steps of 512
  a_bit_range: assert property (@(posedge clk) disable iff (!checking)
    bit_count[8:0] == '0 || bit_count == BIT_MAX);

  a_snapshot_range: assert property (@(posedge clk) disable iff (!checking)
    bit_snapshot[8:0] == '0 || bit_snapshot == BIT_MAX);

  // The early saturation flag tracks the count it is derived from
  a_bit_last: assert property (@(posedge clk) disable iff (!checking)
    bit_last == &bit_count[47:9]);
  c_bit_last: cover property (@(posedge clk) disable iff (!checking)
    bit_last && !saturated);

  // ---------------------------------------------------------------------------
  // Clear and freeze
  // ---------------------------------------------------------------------------
  a_clear: assert property (@(posedge clk) disable iff (!checking)
    $past(rst_n && clear) -> error_live == '0 && bit_count == '0 && dropped_count == '0 && !saturated);
  c_clear: cover property (@(posedge clk) disable iff (!checking)
    clear && count_valid && !freeze && (saturated || bit_count != '0));

  a_freeze: assert property (@(posedge clk) disable iff (!checking)
    $past(holding && freeze) -> error_live == $past(error_live) && bit_count == $past(bit_count) && dropped_count == $past(dropped_count) && saturated == $past(saturated));
  c_freeze: cover property (@(posedge clk) disable iff (!checking)
    holding && freeze && count_valid && error_partial != '0);

  a_invalid: assert property (@(posedge clk) disable iff (!checking)
    $past(holding && !count_valid) -> error_live == $past(error_live) && bit_count == $past(bit_count) && dropped_count == $past(dropped_count) && saturated == $past(saturated));
  c_invalid: cover property (@(posedge clk) disable iff (!checking)
    holding && !count_valid && !freeze && error_partial != '0);

  // ---------------------------------------------------------------------------
  // Snapshot coherence
  // ---------------------------------------------------------------------------
  a_snapshot: assert property (@(posedge clk) disable iff (!checking)
    $past(rst_n && snapshot) -> error_snapshot == $past(error_live) && bit_snapshot == $past(bit_count) && dropped_snapshot == $past(dropped_count));
  c_snapshot: cover property (@(posedge clk) disable iff (!checking)
    snapshot && adding);

  a_snapshot_clear: assert property (@(posedge clk) disable iff (!checking)
    $past(rst_n && snapshot && clear) -> error_snapshot == $past(error_live) && bit_snapshot == $past(bit_count) && dropped_snapshot == $past(dropped_count));
  c_snapshot_clear: cover property (@(posedge clk) disable iff (!checking)
    snapshot && clear && bit_count != '0);

  a_snapshot_hold: assert property (@(posedge clk) disable iff (!checking)
    $past(rst_n && !snapshot) -> error_snapshot == $past(error_snapshot) && bit_snapshot == $past(bit_snapshot) && dropped_snapshot == $past(dropped_snapshot));
  c_snapshot_hold: cover property (@(posedge clk) disable iff (!checking)
    !snapshot && (adding || clear));

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  a_reset: assert property (@(posedge clk) disable iff (!checking)
    reset_seen -> error_live == '0 && bit_count == '0 && dropped_count == '0 && !saturated && error_snapshot == '0 && bit_snapshot == '0 && dropped_snapshot == '0);
  c_reset: cover property (@(posedge clk) disable iff (!checking)
    reset_seen);

endmodule

bind count_bank count_bank_props u_props (.*);
