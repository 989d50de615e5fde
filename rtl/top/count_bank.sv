// =============================================================================
// count_bank.sv
// Error, bit and dropped counts with snapshot
// =============================================================================

module count_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         count_valid,
  input  logic         freeze,
  input  logic [255:0] error_partial,
  input  logic [4:0]   dropped_increment,
  input  logic         snapshot,
  input  logic         clear,

  output logic         saturated,
  output logic [511:0] error_snapshot,
  output logic [47:0]  bit_snapshot,
  output logic [31:0]  dropped_snapshot
);

  logic [31:0] error_count [16];
  logic [47:0] bit_count;
  logic [31:0] dropped_count;
  logic        bit_last;

  logic        update;
  logic        count_enable;
  logic        bit_enable;
  logic        snapshot_enable;
  logic        count_clk;
  logic        bit_clk;
  logic        snapshot_clk;
  logic [5:0]  lane_sum [16];
  logic [8:0]  error_low [16];
  logic [23:0] error_high [16];
  logic [31:0] error_next [16];
  logic [8:0]  dropped_low;
  logic [23:0] dropped_high;
  logic [31:0] dropped_next;

  // ---------------------------------------------------------------------------
  // Saturating adds
  // ---------------------------------------------------------------------------
  // Only the low byte waits for the increment. The high part and its
  // increment come from the count alone, and the low byte's carry picks one.
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      lane_sum[l] = {2'b0, error_partial[16*l +: 4]}
                  + {2'b0, error_partial[16*l + 4 +: 4]}
                  + {2'b0, error_partial[16*l + 8 +: 4]}
                  + {2'b0, error_partial[16*l + 12 +: 4]};
      error_low[l]  = {1'b0, error_count[l][7:0]} + {3'b0, lane_sum[l]};
      error_high[l] = error_count[l][31:8] + 24'd1;

      if (!error_low[l][8])
        error_next[l] = {error_count[l][31:8], error_low[l][7:0]};
      else if (&error_count[l][31:8])
        error_next[l] = '1;
      else
        error_next[l] = {error_high[l], error_low[l][7:0]};
    end

    dropped_low  = {1'b0, dropped_count[7:0]} + {4'b0, dropped_increment};
    dropped_high = dropped_count[31:8] + 24'd1;

    if (!dropped_low[8])
      dropped_next = {dropped_count[31:8], dropped_low[7:0]};
    else if (&dropped_count[31:8])
      dropped_next = '1;
    else
      dropped_next = {dropped_high, dropped_low[7:0]};
  end

  // ---------------------------------------------------------------------------
  // Clock enables
  // ---------------------------------------------------------------------------
  // bit_last is set when the next add saturates the bit count. The error and
  // dropped counts then keep their clock off, so no hold mux follows their
  // adders.
  assign update       = count_valid && !freeze && !saturated;
  assign count_enable = !rst_n || clear || (update && !bit_last);
  assign bit_enable   = !rst_n || clear || update;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  clock_gate u_bit_gate (
    .clk         (clk),
    .enable      (bit_enable),
    .test_enable (scan_en),
    .gated_clk   (bit_clk)
  );

  // ---------------------------------------------------------------------------
  // Live counts
  // ---------------------------------------------------------------------------
  always_ff @(posedge count_clk) begin
    if (!rst_n || clear) begin
      for (int l = 0; l < 16; l++)
        error_count[l] <= '0;
      dropped_count <= '0;
    end else begin
      for (int l = 0; l < 16; l++)
        error_count[l] <= error_next[l];
      dropped_count <= dropped_next;
    end
  end

  // The bit count only ever adds 512
  always_ff @(posedge bit_clk) begin
    if (!rst_n || clear) begin
      bit_count <= '0;
      bit_last  <= 1'b0;
      saturated <= 1'b0;
    end else if (bit_last) begin
      bit_count <= '1;
      saturated <= 1'b1;
    end else begin
      bit_count[47:9] <= bit_count[47:9] + 39'd1;
      bit_last        <= &bit_count[47:10] && !bit_count[9];
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------
  assign snapshot_enable = !rst_n || snapshot;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      error_snapshot   <= '0;
      bit_snapshot     <= '0;
      dropped_snapshot <= '0;
    end else begin
      for (int l = 0; l < 16; l++)
        error_snapshot[32*l +: 32] <= error_count[l];
      bit_snapshot     <= bit_count;
      dropped_snapshot <= dropped_count;
    end
  end

endmodule
